--- a/tb/prc_tb.sv
+++ b/tb/prc_tb.sv
@@ -121,6 +121,16 @@
   localparam int READY_BOUND      = 256;
   localparam int VALID_FALL_BOUND = 6;
 
+  // A command has taken effect within SETTLE_BOUND of its packet's last beat,
+  // which covers one engine evaluation or precoding boundary ahead of it. A
+  // swap whose packet ended within SWAP_DROP_BOUND before rst_core_n is
+  // asserted has not reached the units and is dropped.
+  localparam int SETTLE_BOUND     = 2048;
+  localparam int SWAP_DROP_BOUND  = 4;
+
+  // Passes of status requests against rst_core_n, two core cycles apart
+  localparam int CORE_RESET_PASSES = 32;
+
   typedef bit [31:0] words_t [$];
 
   localparam int CHANGE_WEIGHTS      = 0;
@@ -194,6 +204,8 @@
     bit          armed;
     int          segment;
     bit          segment_known;
+    bit          shadow_written;
+    bit          written_open;
     bit          optional;
   endclass
 
@@ -203,6 +215,8 @@
     bit core;
     int assert_edge;
     int release_edge;
+    bit shadow_written;
+    bit written_open;
   endclass
 
   // ============================================================================
@@ -286,6 +300,17 @@
   int              stream_segment;
   bit              stream_segment_known;
 
+  // Shadow bank written in stream order, open where a reset leaves either value
+  bit              stream_written;
+  bit              stream_written_open;
+  int              weights_edge;
+  int              swap_edge;
+  int              previous_swap_edge;
+  bit              swap_bank_before;
+  bit              swap_written_before;
+  bit              swap_open_before;
+  int              config_last_edge;
+
   // Egress assembly and scoreboard
   hypothesis     hypotheses [$];
   int            out_beats_i [$];
@@ -300,6 +325,7 @@
   int            output_edges [$];
   status_request requests [$];
   int            status_packets;
+  byte unsigned  status_flags;
   int            saturated [8][4];
 
   // Resets
@@ -695,6 +721,9 @@
       end
       return;
     end
+    if (beat.last) begin
+      config_last_edge = edge_index;
+    end
     verdict = framer.push(beat, ADDRESS);
     case (verdict)
       VERDICT_FRAMING: framing_edges.push_back(edge_index);
@@ -719,13 +748,15 @@
     foreach (commands[index]) begin
       if (commands[index].kind == COMMAND_STATUS) begin
         request = new;
-        request.edge_index    = edge_index;
-        request.source        = source;
-        request.active_bank   = stream_bank;
-        request.armed         = stream_armed;
-        request.segment       = stream_segment;
-        request.segment_known = stream_segment_known;
-        request.optional      = 1'b0;
+        request.edge_index     = edge_index;
+        request.source         = source;
+        request.active_bank    = stream_bank;
+        request.armed          = stream_armed;
+        request.segment        = stream_segment;
+        request.segment_known  = stream_segment_known;
+        request.shadow_written = stream_written;
+        request.written_open   = stream_written_open;
+        request.optional       = 1'b0;
         requests.push_back(request);
         continue;
       end
@@ -738,7 +769,17 @@
       change.swap        = commands[index].swap;
       change.words       = commands[index].words;
       case (commands[index].kind)
-        COMMAND_WEIGHTS: change.kind = CHANGE_WEIGHTS;
+        COMMAND_WEIGHTS: begin
+          change.kind         = CHANGE_WEIGHTS;
+          stream_written      = 1'b1;
+          stream_written_open = 1'b0;
+          weights_edge        = edge_index;
+          foreach (windows[window]) begin
+            if (windows[window].release_edge == NEVER) begin
+              windows[window].written_open = 1'b1;
+            end
+          end
+        end
         COMMAND_COEFFICIENTS: change.kind = CHANGE_COEFFICIENTS;
         COMMAND_SEGMENT: begin
           change.kind          = CHANGE_SEGMENT;
@@ -748,6 +789,15 @@
         end
         default: begin
           change.kind = CHANGE_BANK;
+          if (commands[index].swap) begin
+            swap_bank_before    = stream_bank;
+            swap_written_before = stream_written;
+            swap_open_before    = stream_written_open;
+            previous_swap_edge  = swap_edge;
+            swap_edge           = edge_index;
+            stream_written      = 1'b0;
+            stream_written_open = 1'b0;
+          end
           stream_bank = stream_bank ^ commands[index].swap;
         end
       endcase
@@ -1220,20 +1270,67 @@
       end
     end
 
-    // Destination and flags of one of the merged requests
+    // Destination and flags of the request that made the packet. Merged
+    // requests get its sample, so only a request that may have been dropped
+    // or answered earlier can stand before it.
+    status_flags = status_bytes[16];
+    if (status_bytes[16][3]) begin
+      fail($sformatf("status flags %h have bit 3 set", status_bytes[16]));
+    end
     found = 1'b0;
     foreach (group[index]) begin
-      if (status_bytes[1] == group[index].source && status_bytes[16][0] == group[index].active_bank
-          && status_bytes[16][1] == group[index].armed
+      if (status_bytes[1] == group[index].source && status_bytes[16][1] == group[index].armed
+          && banks_match(group[index], status_bytes[16], offer)
           && (!group[index].segment_known || status_bytes[16][7:4] == group[index].segment[3:0])) begin
         found = 1'b1;
       end
+      if (!group[index].optional) begin
+        break;
+      end
     end
     if (!found) begin
-      fail($sformatf("status destination %h flags %h, expected destination %h bank %0d armed %0d segment %0d",
+      fail($sformatf("status destination %h flags %h, expected destination %h bank %0d armed %0d shadow written %s segment %0d%s",
                      status_bytes[1], status_bytes[16], group[0].source, group[0].active_bank,
-                     group[0].armed, group[0].segment));
+                     group[0].armed, written_text(group[0].shadow_written, group[0].written_open),
+                     group[0].segment, banks_after(group[0], offer)));
+    end
+  endfunction
+
+  // Bits 0 and 2 come from one sample. Where rst_core_n may have changed the
+  // active bank between the request and its packet, the pair is that of
+  // either side of the change, never the new bank with the old bit.
+  function automatic bit banks_match(status_request request, byte unsigned flags, int offer);
+    if (flags[0] == request.active_bank && (request.written_open || flags[2] == request.shadow_written)) begin
+      return 1'b1;
+    end
+    foreach (windows[index]) begin
+      if (core_change_between(windows[index], request, offer) && !flags[0]
+          && (windows[index].written_open || flags[2] == windows[index].shadow_written)) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic bit core_change_between(reset_window window, status_request request, int offer);
+    return window.core && !window.q && window.assert_edge <= offer && window.release_edge > request.edge_index;
+  endfunction
+
+  function automatic string written_text(bit value, bit open);
+    return open ? "0 or 1" : $sformatf("%0d", value);
+  endfunction
+
+  function automatic string banks_after(status_request request, int offer);
+    string text;
+    text = "";
+    foreach (windows[index]) begin
+      if (core_change_between(windows[index], request, offer)) begin
+        text = {text, $sformatf(", or bank 0 shadow written %s after rst_core_n of core edge %0d",
+                                written_text(windows[index].shadow_written, windows[index].written_open),
+                                windows[index].assert_edge)};
+      end
     end
+    return text;
   endfunction
 
   // ============================================================================
@@ -1508,6 +1605,50 @@
     div_sync = 1'b0;
   endtask
 
+  // Shadow bank written after rst_core_n without rst_q_n. With no weights
+  // command or swap close to the reset, the bit clears only if bank 1 was
+  // active. The interface leaves open whether a swap that ended shortly
+  // before applied or was dropped, and whether words issued around the
+  // reset count, so those cases accept either value the rules allow.
+  function automatic void written_after_core_reset(int assert_edge, output bit value, output bit open);
+    bit swap_near;
+    bit dropped_value;
+    bit dropped_open;
+    value = stream_written;
+    open  = stream_written_open;
+    swap_near = swap_edge >= assert_edge - SETTLE_BOUND;
+    if (weights_edge >= assert_edge - SETTLE_BOUND || previous_swap_edge >= assert_edge - SETTLE_BOUND) begin
+      open = 1'b1;
+    end else if (!swap_near) begin
+      if (stream_bank) begin
+        value = 1'b0;
+        open  = 1'b0;
+      end
+    end else begin
+      // A dropped swap leaves the bank of before it, an applied one clears the bit
+      dropped_value = swap_bank_before ? 1'b0 : swap_written_before;
+      dropped_open  = swap_bank_before ? 1'b0 : swap_open_before;
+      if (swap_edge >= assert_edge - SWAP_DROP_BOUND) begin
+        value = dropped_value;
+        open  = dropped_open;
+      end else begin
+        value = 1'b0;
+        open  = dropped_value || dropped_open;
+      end
+    end
+  endfunction
+
+  function automatic void core_reset_written(reset_window window);
+    written_after_core_reset(window.assert_edge, stream_written, stream_written_open);
+    weights_edge       = -NEVER;
+    swap_edge          = -NEVER;
+    previous_swap_edge = -NEVER;
+    if (stream_written_open) begin
+      $display("BENCH INFO [%s] shadow bank written open after rst_core_n of core edge %0d",
+               test_name, window.assert_edge);
+    end
+  endfunction
+
   // Asserts the chosen resets for length clk_core cycles
   task automatic pulse_reset(bit q, bit half, bit core, int length = RESET_CYCLES);
     reset_window   window;
@@ -1518,6 +1659,9 @@
     window.core         = core;
     window.assert_edge  = core_edge + 1;
     window.release_edge = NEVER;
+    if (core && !q) begin
+      written_after_core_reset(window.assert_edge, window.shadow_written, window.written_open);
+    end
     windows.push_back(window);
     if (q) begin
       rst_q_n = 1'b0;
@@ -1566,6 +1710,13 @@
       clear_edges.push_back(window.release_edge);
       stream_armed         = 1'b0;
       stream_segment_known = 1'b0;
+      stream_written       = 1'b0;
+      stream_written_open  = 1'b0;
+      weights_edge         = -NEVER;
+      swap_edge            = -NEVER;
+      previous_swap_edge   = -NEVER;
+    end else if (core) begin
+      core_reset_written(window);
     end
     if (half) begin
       assembler.clear();
@@ -2132,6 +2283,10 @@
     wait_status(start + 1);
     frames(30);
 
+    // Bank 1 was active, so the shadow bank is now bank 1 and not written
+    request_status();
+    wait_status(start + 2);
+
     // rst_half_n with a pair-0 beat waiting
     waited = 0;
     while (!(offering && !offered_config && offered.user[2:0] == 3'd0)
@@ -2145,7 +2300,11 @@
     ready_deadline = core_edge + READY_BOUND;
     frames(30);
 
-    // rst_q_n in mid-packet; a status request is the first beat after it
+    // rst_q_n in mid-packet; a status request is the first beat after it.
+    // A word in set 15 sets the shadow bank written bit ahead of it.
+    start = status_packets;
+    send(append(weight_payload(961, random_words(1, 100)), status_payload()));
+    wait_status(start + 1);
     send(append(weight_payload(960, random_words(6, 100)), status_payload()));
     waited = 0;
     while (config_queue.size() > 3 && !stuck(waited, 100 * FRAME, "a packet to start")) begin
@@ -2196,10 +2355,57 @@
     end
     request_status();
     frames(20);
+    core_reset_cases();
     vectors_to_send = 0;
     finish_run(330);
   endtask
 
+  // rst_core_n against the shadow bank written bit, in mid-traffic. Each
+  // write is followed by more than SETTLE_BOUND before the reset.
+  task automatic core_reset_cases();
+    int start;
+    start = status_packets;
+
+    // Bank 0 active: the bit stays set
+    send(append(weight_payload(962, random_words(1, 100)), status_payload()));
+    wait_config_sent();
+    frames(80);
+    pulse_reset(1'b0, 1'b0, 1'b1);
+    frames(12);
+    request_status();
+    frames(80);
+
+    // A dropped swap leaves bank 0 active and the bit set
+    drop_swap();
+    frames(12);
+    request_status();
+
+    // With bank 1 active the bit clears, whether or not the swap applies
+    send(bank_payload(1'b1, 0));
+    send(append(weight_payload(963, random_words(1, 100)), status_payload()));
+    wait_config_sent();
+    frames(80);
+    drop_swap();
+    frames(12);
+    request_status();
+    wait_config_sent();
+    wait_status(start + 5);
+  endtask
+
+  // A swap with rst_core_n asserted in the cycle after its packet's last beat
+  task automatic drop_swap();
+    int previous;
+    int waited;
+    wait_config_sent();
+    previous = config_last_edge;
+    send(bank_payload(1'b1, 0));
+    waited = 0;
+    while (config_last_edge == previous && !stuck(waited, 100 * FRAME, "the bank packet to be taken")) begin
+      @(cycle_done);
+    end
+    pulse_reset(1'b0, 1'b0, 1'b1);
+  endtask
+
   // A packet of at most eight bytes as one beat
   function automatic beat_t single_beat(bytes_t bytes);
     beat_t beat;
@@ -2309,14 +2515,17 @@
 
   // Status requests: plain, merged while one waits, while the egress is stalled
   task automatic test_status();
-    int start;
-    int waited;
+    int       start;
+    int       waited;
+    bit [3:0] expected_flags;
     start_run();
     initial_weights();
     request_status();
     wait_status(1);
     request_status(8'h44);
     wait_status(2);
+    shadow_cases();
+    core_reset_requests();
 
     // Fill the egress and the lane FIFOs, then open room for two vectors
     ready_percent   = 0;
@@ -2332,11 +2541,16 @@
     ready_percent = 0;
     frames(8);
 
-    // Two requests while the first packet waits behind stalled vectors
+    // Two requests while the first packet waits behind stalled vectors, with
+    // a swap between them that applies at once, since no vector is taken
     start = status_packets;
+    expected_flags = {1'b0, stream_written, stream_armed, stream_bank};
     request_status();
     wait_config_sent();
     frames(12);
+    send(bank_payload(1'b1, 0));
+    wait_config_sent();
+    frames(4);
     request_status();
     wait_config_sent();
     frames(12);
@@ -2349,6 +2563,9 @@
     if (status_packets != start + 1) begin
       fail($sformatf("%0d status packets for two requests made while one waited, expected one",
                      status_packets - start));
+    end else if (status_flags[3:0] != expected_flags) begin
+      fail($sformatf("merged status packet flags %h, expected bits 3:0 %b from before the swap",
+                     status_flags, expected_flags));
     end
 
     // Requests with traffic and random egress stalls
@@ -2362,6 +2579,79 @@
     finish_run(150);
   endtask
 
+  // Shadow bank written against swaps, set changes, rejected commands and
+  // dropped packets. Bank 1 is active and its shadow written on entry.
+  task automatic shadow_cases();
+    bytes_t raw;
+    bytes_t packet;
+    int     start;
+    start = status_packets;
+
+    // A swap clears it
+    send(append(bank_payload(1'b1, 0), status_payload()));
+
+    // Rejected weights commands aimed at set 15 do not set it
+    raw = '{OPCODE_WEIGHTS, 8'hC0, 8'h03, 8'h00};
+    send(raw);
+    raw = '{OPCODE_WEIGHTS, 8'hC0, 8'h03, 8'd64, 8'd1, 8'd2, 8'd3, 8'd4};
+    send(raw);
+    raw = '{OPCODE_WEIGHTS, 8'hC0, 8'h03, 8'd2, 8'd1, 8'd2, 8'd3, 8'd4};
+    send(raw);
+
+    // Nor do one-word writes in packets with a CRC error, a framing error
+    // or a foreign destination
+    packet = make_packet(ADDRESS, HOST, weight_payload(961, random_words(1, 4000)));
+    packet[9] = packet[9] ^ 8'h20;
+    queue_packet(packet);
+    packet = make_packet(ADDRESS, HOST, weight_payload(961, random_words(1, 4000)));
+    packet[packet.size() - 1] = 8'h00;
+    queue_packet(packet);
+    send(weight_payload(961, random_words(1, 4000)), 8'h33);
+    request_status();
+
+    // A word behind the status command shows only in the next packet
+    send(append(status_payload(), weight_payload(5, random_words(1, 4000))));
+    request_status();
+
+    // A set change keeps it, and swaps in dropped packets change nothing
+    send(append(bank_payload(1'b0, 0), status_payload()));
+    packet = make_packet(ADDRESS, HOST, bank_payload(1'b1, 0));
+    packet[7] = packet[7] ^ 8'h01;
+    queue_packet(packet);
+    packet = make_packet(ADDRESS, HOST, bank_payload(1'b1, 0));
+    packet[3] = 8'd3;
+    queue_packet(packet);
+    send(bank_payload(1'b1, 0), 8'h33);
+    request_status();
+    wait_config_sent();
+    wait_status(start + 6);
+  endtask
+
+  // Status requests back to back across rst_core_n, with bank 1 active and
+  // bank 0 written. Each pass asserts the reset two core cycles later
+  // against the requests, which moves it through 16 clk_q cycles, so that
+  // in some passes a request executes in the clk_q cycle in which the slice
+  // sees bank 0 become active.
+  task automatic core_reset_requests();
+    for (int pass = 0; pass < CORE_RESET_PASSES; pass++) begin
+      if (!stream_bank) begin
+        send(bank_payload(1'b1, 0));
+      end
+      send(weight_payload(964, random_words(1, 100)));
+      wait_config_sent();
+      cycles(SETTLE_BOUND + FRAME);
+
+      wait_frame_start();
+      for (int index = 0; index < 8; index++) begin
+        request_status();
+      end
+      cycles(2 * pass);
+      pulse_reset(1'b0, 1'b0, 1'b1);
+      wait_config_sent();
+      frames(20);
+    end
+  endtask
+
   // Polynomial blocks count taken vectors, with the source at half rate
   task automatic test_segments();
     bytes_t    packet;
@@ -2593,6 +2883,16 @@
     stream_armed         = 1'b0;
     stream_segment       = 0;
     stream_segment_known = 1'b1;
+    stream_written       = 1'b0;
+    stream_written_open  = 1'b0;
+    weights_edge         = -NEVER;
+    swap_edge            = -NEVER;
+    previous_swap_edge   = -NEVER;
+    swap_bank_before     = 1'b0;
+    swap_written_before  = 1'b0;
+    swap_open_before     = 1'b0;
+    config_last_edge     = -1;
+    status_flags         = 8'h00;
     out_first_edge       = 0;
     status_offer_edge    = -1;
     vector_offer_edge    = -1;
--- a/model/prc_model.sv
+++ b/model/prc_model.sv
@@ -364,13 +364,13 @@
 
   function automatic bytes_t status_packet(byte unsigned destination, byte unsigned source,
                                            int counters [6], bit active_bank, bit armed,
-                                           int segment);
+                                           int segment, bit shadow_written = 1'b0);
     bytes_t payload;
     for (int index = 0; index < 6; index++) begin
       payload.push_back(byte'(counters[index] & 255));
       payload.push_back(byte'((counters[index] >> 8) & 255));
     end
-    payload.push_back({segment[3:0], 2'b00, armed, active_bank});
+    payload.push_back({segment[3:0], 1'b0, shadow_written, armed, active_bank});
     return make_packet(destination, source, payload);
   endfunction
 
