// ==============================================================================
// cfg_parser.sv   Configuration packet check, buffer and command execution
// ==============================================================================

module cfg_parser (
  input  logic         q_clk,
  input  logic         rst_q,
  input  logic         rst_core_q,
  input  logic [7:0]   slice_address,
  input  logic         cfg_valid,
  input  logic [63:0]  cfg_data,
  input  logic [7:0]   cfg_keep,
  input  logic         cfg_last,
  output logic         cfg_room,
  output logic         cfg_alone,
  output logic         coef_write,
  output logic         coef_table,
  output logic [7:0]   coef_address,
  output logic [63:0]  coef_data,
  input  logic         coef_accept,
  output logic         weight_write,
  output logic [9:0]   weight_address,
  output logic [31:0]  weight_data,
  output logic         bank_request,
  output logic         bank_swap,
  output logic [3:0]   bank_set,
  input  logic         bank_done,
  output logic         segment_write,
  output logic [3:0]   segment_value,
  input  logic         engine_ready,
  input  logic [15:0]  vector_errors,
  input  logic [15:0]  skipped_frames,
  input  logic [15:0]  resync_frames,
  input  logic         engine_armed,
  input  logic [3:0]   engine_segment,
  input  logic         active_bank,
  output logic         status_toggle,
  output logic [159:0] status_words,
  input  logic         status_taken_toggle
);

  localparam logic [7:0]  START_FLAG     = 8'h7E;
  localparam logic [7:0]  STOP_FLAG      = 8'h7F;
  localparam logic [7:0]  BROADCAST      = 8'hFF;
  localparam logic [7:0]  STATUS_LENGTH  = 8'd13;
  localparam logic [15:0] CRC_INITIAL    = 16'hFFFF;
  localparam logic [15:0] CRC_POLYNOMIAL = 16'h1021;

  localparam logic [7:0] OPCODE_WEIGHTS = 8'h01;
  localparam logic [7:0] OPCODE_COEFS   = 8'h02;
  localparam logic [7:0] OPCODE_SEGMENT = 8'h03;
  localparam logic [7:0] OPCODE_BANK    = 8'h04;
  localparam logic [7:0] OPCODE_STATUS  = 8'h05;

  typedef enum logic [3:0] {
    IDLE,
    HEADER,
    COMMAND,
    WEIGHTS,
    COEF_LOW,
    COEF_HIGH,
    SEGMENT,
    BANK_RAISE,
    BANK_WAIT,
    STATUS_LOW,
    STATUS_HIGH,
    FINISH
  } state_t;

  state_t state;

  // CRC-16/CCITT-FALSE, most significant bit first, over the selected bytes
  function automatic logic [15:0] crc_update(input logic [15:0] crc, input logic [63:0] data, input logic [7:0] select);
    logic [15:0] value;
    value = crc;
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      if (select[byte_index]) begin
        value = value ^ {data[8*byte_index +: 8], 8'h00};
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          value = value[15] ? ({value[14:0], 1'b0} ^ CRC_POLYNOMIAL) : {value[14:0], 1'b0};
        end
      end
    end
    return value;
  endfunction

  // ----------------------------------------------------------------------------
  // Other-domain inputs
  // ----------------------------------------------------------------------------

  logic bank_done_q;
  logic status_taken_q;
  logic active_bank_q;

  always_ff @(posedge q_clk) begin
    bank_done_q    <= bank_done;
    status_taken_q <= status_taken_toggle;
    active_bank_q  <= active_bank;
  end

  // ----------------------------------------------------------------------------
  // Shadow bank written (status byte 12, bit 2)
  // ----------------------------------------------------------------------------

  // The flag tells whether the bank that active_bank_q shows as shadow has
  // been written since it became shadow. Any change of the active bank
  // clears it: a swap that applies, and rst_core making bank 0 active while
  // bank 1 was. A word issued in the cycle in which the change is seen sets
  // it, since that word is written after the change.
  logic active_bank_seen;
  logic bank_changed;
  logic shadow_written;
  logic shadow_written_now;

  assign bank_changed       = active_bank_q != active_bank_seen;
  assign shadow_written_now = shadow_written && !bank_changed;

  always_ff @(posedge q_clk) begin
    active_bank_seen <= active_bank_q;
  end

  // ----------------------------------------------------------------------------
  // Beat checks
  // ----------------------------------------------------------------------------

  // beat_left is the position of the stop flag counted from byte 0 of this
  // beat. The CRC and its check cover every byte before it except the start
  // flag, and the CRC bytes themselves, so a good packet leaves zero.

  logic        packet_first;
  logic        packet_bad;
  logic [5:0]  beat_index;
  logic [8:0]  bytes_left;
  logic [8:0]  beat_left;
  logic [7:0]  tail_keep;
  logic [7:0]  stop_byte;
  logic        start_bad;
  logic        body_bad;
  logic        tail_bad;
  logic [7:0]  crc_select;
  logic [15:0] crc_value;
  logic [15:0] crc_next;

  assign beat_left = packet_first ? ({1'b0, cfg_data[31:24]} + 9'd6) : bytes_left;
  assign tail_keep = 8'hFF >> (3'd7 - beat_left[2:0]);
  assign stop_byte = cfg_data[8*beat_left[2:0] +: 8];

  assign start_bad = packet_first && (cfg_data[7:0] != START_FLAG);
  assign body_bad  = !cfg_last && ((cfg_keep != 8'hFF) || (beat_left < 9'd8));
  assign tail_bad  = cfg_last && ((beat_left > 9'd7) || (cfg_keep != tail_keep) || (stop_byte != STOP_FLAG));

  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      crc_select[byte_index] = (9'(byte_index) < beat_left) && !(packet_first && (byte_index == 0));
    end
  end

  // Status packet: flags, counters, addresses and check, with the flag bytes
  // and the length as constants
  logic [6:0]  status_flags;
  logic [95:0] status_counters;
  logic [7:0]  status_address;
  logic [7:0]  status_destination;
  logic [15:0] status_check;

  assign status_words = {STOP_FLAG, status_check[7:0], status_check[15:8],
                         status_flags[6:3], 1'b0, status_flags[2:0], status_counters,
                         STATUS_LENGTH, status_address, status_destination, START_FLAG};

  // The status packet borrows the CRC chain, eight bytes a cycle, in cycles
  // without a configuration beat
  logic        status_crc_step;
  logic [15:0] crc_seed;
  logic [63:0] crc_bytes;
  logic [7:0]  crc_bytes_select;

  assign status_crc_step = ((state == STATUS_LOW) || (state == STATUS_HIGH)) && !cfg_valid;

  always_comb begin
    if (status_crc_step) begin
      crc_seed         = (state == STATUS_LOW) ? CRC_INITIAL : status_check;
      crc_bytes        = (state == STATUS_LOW) ? status_words[71:8] : status_words[135:72];
      crc_bytes_select = 8'hFF;
    end else begin
      crc_seed         = packet_first ? CRC_INITIAL : crc_value;
      crc_bytes        = cfg_data;
      crc_bytes_select = crc_select;
    end
  end

  assign crc_next = crc_update(crc_seed, crc_bytes, crc_bytes_select);

  // ----------------------------------------------------------------------------
  // Packet buffer
  // ----------------------------------------------------------------------------

  // A ring of 64 four-byte entries. Each packet starts at an even base entry,
  // and payload byte p lies in byte lane p mod 4 at entry base + p / 4. Byte 0
  // of the payload is byte 4 of the first beat, so the low half of beat k
  // fills entry base + 2k - 1 and the high half entry base + 2k, and each
  // entry takes only one half. The first beat's low half, with the source
  // and the length, fills entry base - 1, so a packet of B beats takes B
  // pairs of entries. Packets are received behind the ones that wait or
  // execute, and entries are freed as the executing packet is read. Bases
  // are counted in pairs of entries, with a wrap bit.

  logic [5:0]  write_pair;
  logic [5:0]  execute_pair;
  logic [4:0]  beat_pair;
  logic [7:0]  pointer;
  logic [5:0]  low_entry;
  logic [5:0]  high_entry;
  logic        low_write;
  logic        high_write;
  logic [7:0]  lane_byte [4];
  logic [31:0] window;

  assign beat_pair  = write_pair[4:0] + beat_index[4:0];
  assign high_entry = {beat_pair, 1'b0};
  assign low_entry  = {beat_pair - 5'd1, 1'b1};
  assign low_write  = cfg_valid && (beat_index <= 6'd32);
  assign high_write = cfg_valid && (beat_index < 6'd32);

  for (genvar lane = 0; lane < 4; lane++) begin : buffer_lanes
    logic [7:0] bytes [64];
    logic [5:0] read_entry;

    always_ff @(posedge q_clk) begin
      if (low_write) begin
        bytes[low_entry] <= cfg_data[8*lane +: 8];
      end
      if (high_write) begin
        bytes[high_entry] <= cfg_data[32 + 8*lane +: 8];
      end
    end

    assign read_entry      = {execute_pair[4:0], 1'b0} + pointer[7:2] + {5'd0, (2'(lane) < pointer[1:0])};
    assign lane_byte[lane] = bytes[read_entry];
  end

  // Four payload bytes from the pointer on
  always_comb begin
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      window[8*byte_index +: 8] = lane_byte[pointer[1:0] + 2'(byte_index)];
    end
  end

  // ----------------------------------------------------------------------------
  // Command decode
  // ----------------------------------------------------------------------------

  logic [7:0]  payload_length;
  logic [7:0]  opcode;
  logic [7:0]  operand_1;
  logic [7:0]  operand_2;
  logic [7:0]  operand_3;
  logic [7:0]  header_end;
  logic [10:0] command_end;
  logic        command_bad;

  assign opcode    = window[7:0];
  assign operand_1 = window[15:8];
  assign operand_2 = window[23:16];
  assign operand_3 = window[31:24];

  always_comb begin
    case (opcode)
      OPCODE_WEIGHTS: begin
        header_end  = pointer + 8'd4;
        command_end = {3'd0, pointer} + 11'd4 + {1'b0, operand_3, 2'b00};
        command_bad = (operand_3 == 8'd0) || (operand_3 > 8'd63);
      end
      OPCODE_COEFS: begin
        header_end  = pointer + 8'd4;
        command_end = {3'd0, pointer} + 11'd4 + {operand_3, 3'b000};
        command_bad = (operand_3 == 8'd0) || (operand_3 > 8'd31) || (operand_1 > 8'd1);
      end
      OPCODE_SEGMENT: begin
        header_end  = pointer + 8'd2;
        command_end = {3'd0, pointer} + 11'd2;
        command_bad = operand_1 > 8'd15;
      end
      OPCODE_BANK: begin
        header_end  = pointer + 8'd2;
        command_end = {3'd0, pointer} + 11'd2;
        command_bad = operand_1[6:4] != 3'd0;
      end
      OPCODE_STATUS: begin
        header_end  = pointer + 8'd1;
        command_end = {3'd0, pointer} + 11'd1;
        command_bad = 1'b0;
      end
      default: begin
        header_end  = pointer + 8'd1;
        command_end = {3'd0, pointer} + 11'd1;
        command_bad = 1'b1;
      end
    endcase
  end

  // ----------------------------------------------------------------------------
  // Receive and execute
  // ----------------------------------------------------------------------------

  logic [7:0]  packet_destination;
  logic [7:0]  packet_source;
  logic [7:0]  header_destination;
  logic [7:0]  header_source;
  logic [7:0]  header_length;
  logic        packet_end;
  logic        frame_error;
  logic        crc_error;
  logic        packet_good;
  logic        packet_push;
  logic        execute_start;
  logic [6:0]  read_limit;
  logic [7:0]  used_entries;
  logic [7:0]  execute_source;
  logic [7:0]  execute_length;
  logic [9:0]  command_address;
  logic        command_table;
  logic [5:0]  words_left;
  logic [31:0] coef_low;
  logic [4:0]  bank_control;
  logic        status_pending;
  logic        status_merge;
  logic        bank_raise;
  logic [15:0] crc_errors;
  logic [15:0] framing_errors;
  logic [15:0] command_errors;

  // A request that finds a packet still waiting for the egress joins it
  assign status_merge = status_pending || (status_toggle && !status_taken_q);

  assign header_destination = packet_first ? cfg_data[15:8] : packet_destination;
  assign header_source      = packet_first ? cfg_data[23:16] : packet_source;
  assign header_length      = packet_first ? cfg_data[31:24] : payload_length;

  assign packet_end  = cfg_valid && cfg_last;
  assign frame_error = packet_bad || start_bad || body_bad || tail_bad;
  assign crc_error   = crc_next != 16'd0;
  assign packet_good = !frame_error && !crc_error && ((header_destination == slice_address) || (header_destination == BROADCAST));

  // ----------------------------------------------------------------------------
  // Waiting packets
  // ----------------------------------------------------------------------------

  // Checked packets wait in the ring in order, each with its header entry.
  // The low half of a 33-beat packet's last beat overwrites its own header
  // entry, so its length and source are taken from the receive registers,
  // which keep them because no beat is taken until it executes.
  logic [5:0] next_pair;
  logic       packet_waiting;
  logic       long_waiting;
  logic [7:0] start_length;
  logic [7:0] start_source;
  logic [8:0] start_beats;

  // A bank command left open by rst_q still applies, so a packet after the
  // reset waits for it
  assign packet_push    = packet_end && packet_good;
  assign packet_waiting = next_pair != write_pair;
  assign execute_start  = packet_waiting && !bank_request
                       && ((state == IDLE) || ((state == FINISH) && !coef_write));

  // A packet of N payload bytes has N + 7 bytes in (N + 14) / 8 beats
  assign start_length = long_waiting ? payload_length : window[31:24];
  assign start_source = long_waiting ? packet_source : window[23:16];
  assign start_beats  = ({1'b0, start_length} + 9'd14) >> 3;

  always_ff @(posedge q_clk) begin
    if (rst_q) begin
      next_pair    <= 6'd0;
      long_waiting <= 1'b0;
    end else begin
      if (state == HEADER) begin
        next_pair    <= next_pair + start_beats[5:0];
        long_waiting <= 1'b0;
      end
      if (packet_push && (beat_index == 6'd32)) begin
        long_waiting <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Room
  // ----------------------------------------------------------------------------

  // The oldest entry still needed is the executing packet's read entry, else
  // the header entry of the oldest waiting packet, else that of the packet
  // being received. Ready is registered in the ingress and a taken beat
  // reaches the parser a cycle later, so up to three beats are not yet in
  // the count when cfg_room falls, which can reach six entries further. A
  // packet that is alone in the ring always fits (cfg_alone).
  always_comb begin
    if (state == HEADER) begin
      read_limit = {execute_pair, 1'b0} - 7'd1;
    end else if (state != IDLE) begin
      read_limit = {execute_pair, 1'b0} + {1'b0, pointer[7:2]};
    end else if (packet_waiting) begin
      read_limit = {next_pair, 1'b0} - 7'd1;
    end else begin
      read_limit = {write_pair, 1'b0} - 7'd1;
    end
  end

  assign used_entries = {1'b0, {write_pair, 1'b0} - read_limit} + {1'b0, beat_index, 1'b0};
  assign cfg_room     = used_entries <= 8'd59;
  assign cfg_alone    = (state == IDLE) && !packet_waiting && !packet_end;

  // ----------------------------------------------------------------------------
  // Receive
  // ----------------------------------------------------------------------------

  // A packet that is dropped leaves its entries to the next one. A packet
  // longer than 33 beats is a framing error, and its further beats are not
  // stored.
  always_ff @(posedge q_clk) begin
    if (rst_q) begin
      packet_first   <= 1'b1;
      packet_bad     <= 1'b0;
      beat_index     <= 6'd0;
      write_pair     <= 6'd0;
      crc_errors     <= 16'd0;
      framing_errors <= 16'd0;
    end else begin
      if (cfg_valid) begin
        packet_first       <= cfg_last;
        crc_value          <= crc_next;
        bytes_left         <= beat_left - 9'd8;
        packet_destination <= header_destination;
        packet_source      <= header_source;
        payload_length     <= header_length;
        if (cfg_last) begin
          packet_bad <= 1'b0;
          beat_index <= 6'd0;
        end else begin
          packet_bad <= packet_bad || start_bad || body_bad;
          if (beat_index != 6'd33) begin
            beat_index <= beat_index + 6'd1;
          end
        end
      end

      if (packet_push) begin
        write_pair <= write_pair + beat_index + 6'd1;
      end

      if (packet_end && frame_error) begin
        framing_errors <= framing_errors + 16'd1;
      end else if (packet_end && crc_error) begin
        crc_errors <= crc_errors + 16'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Execute
  // ----------------------------------------------------------------------------

  always_ff @(posedge q_clk) begin
    if (rst_q) begin
      state          <= IDLE;
      coef_write     <= 1'b0;
      weight_write   <= 1'b0;
      segment_write  <= 1'b0;
      segment_value  <= 4'd0;
      status_pending <= 1'b0;
      status_toggle  <= 1'b0;
      shadow_written <= 1'b0;
      command_errors <= 16'd0;
    end else begin
      weight_write  <= 1'b0;
      segment_write <= 1'b0;
      if (coef_accept) begin
        coef_write <= 1'b0;
      end

      // Each weight word is issued from the WEIGHTS state
      shadow_written <= shadow_written_now || (state == WEIGHTS);

      // Status request level
      if (status_toggle && status_taken_q) begin
        status_toggle <= 1'b0;
      end else if (status_pending && !status_toggle && !status_taken_q) begin
        status_toggle  <= 1'b1;
        status_pending <= 1'b0;
      end

      case (state)
        IDLE: begin
        end

        HEADER: begin
          execute_length <= start_length;
          execute_source <= start_source;
          pointer        <= 8'd0;
          state          <= COMMAND;
        end

        COMMAND: begin
          if (pointer == execute_length) begin
            state <= FINISH;
          end else if (command_bad || (command_end > {3'd0, execute_length})) begin
            command_errors <= command_errors + 16'd1;
            state          <= FINISH;
          end else begin
            pointer <= header_end;
            case (opcode)
              OPCODE_WEIGHTS: begin
                command_address <= {operand_2[1:0], operand_1};
                words_left      <= operand_3[5:0];
                state           <= WEIGHTS;
              end
              OPCODE_COEFS: begin
                command_address <= {2'd0, operand_2};
                command_table   <= operand_1[0];
                words_left      <= operand_3[5:0];
                state           <= COEF_LOW;
              end
              OPCODE_SEGMENT: begin
                segment_value <= operand_1[3:0];
                state         <= SEGMENT;
              end
              OPCODE_BANK: begin
                bank_control <= {operand_1[7], operand_1[3:0]};
                state        <= BANK_RAISE;
              end
              default: begin
                if (!status_merge) begin
                  status_flags       <= {engine_segment, shadow_written_now, engine_armed, active_bank_q};
                  status_counters    <= {resync_frames, skipped_frames, vector_errors, command_errors,
                                         framing_errors, crc_errors};
                  status_address     <= slice_address;
                  status_destination <= execute_source;
                  state        <= STATUS_LOW;
                end
              end
            endcase
          end
        end

        WEIGHTS: begin
          weight_write    <= 1'b1;
          weight_address  <= command_address;
          weight_data     <= window;
          command_address <= command_address + 10'd1;
          pointer         <= pointer + 8'd4;
          words_left      <= words_left - 6'd1;
          if (words_left == 6'd1) begin
            state <= COMMAND;
          end
        end

        COEF_LOW: begin
          coef_low <= window;
          pointer  <= pointer + 8'd4;
          state    <= COEF_HIGH;
        end

        // The previous word waits on coef_write until the store accepts it
        COEF_HIGH: begin
          if (!coef_write || coef_accept) begin
            coef_write      <= 1'b1;
            coef_table      <= command_table;
            coef_address    <= command_address[7:0];
            coef_data       <= {window, coef_low};
            command_address <= command_address + 10'd1;
            pointer         <= pointer + 8'd4;
            words_left      <= words_left - 6'd1;
            if (words_left == 6'd1) begin
              state <= COMMAND;
            end else begin
              state <= COEF_LOW;
            end
          end
        end

        // The next command starts once the engine shows the new segment, so
        // that a status request after it samples the new position
        SEGMENT: begin
          if (segment_write) begin
            state <= COMMAND;
          end else if (engine_ready) begin
            segment_write <= 1'b1;
          end
        end

        BANK_RAISE: begin
          if (rst_core_q || bank_raise) begin
            if (rst_core_q) begin
              state <= COMMAND;
            end else begin
              state <= BANK_WAIT;
            end
          end
        end

        BANK_WAIT: begin
          if (bank_done_q || rst_core_q) begin
            state <= COMMAND;
          end
        end

        STATUS_LOW: begin
          if (status_crc_step) begin
            status_check <= crc_next;
            state        <= STATUS_HIGH;
          end
        end

        STATUS_HIGH: begin
          if (status_crc_step) begin
            status_check   <= crc_next;
            status_pending <= 1'b1;
            state          <= COMMAND;
          end
        end

        default: begin
          if (!coef_write) begin
            state <= IDLE;
          end
        end
      endcase

      if (execute_start) begin
        execute_pair <= next_pair;
        pointer      <= 8'hFC;
        state        <= HEADER;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Bank request
  // ----------------------------------------------------------------------------

  // The handshake runs to its end through rst_q, because the units may
  // already be applying the change; only rst_core_q drops it
  assign bank_raise = !rst_q && (state == BANK_RAISE) && !rst_core_q && !bank_request && !bank_done_q;

  always_ff @(posedge q_clk) begin
    if (rst_core_q) begin
      bank_request <= 1'b0;
      bank_swap    <= 1'b0;
      bank_set     <= 4'd0;
    end else if (bank_request && bank_done_q) begin
      bank_request <= 1'b0;
    end else if (bank_raise) begin
      bank_request <= 1'b1;
      bank_swap    <= bank_control[4];
      bank_set     <= bank_control[3:0];
    end
  end

endmodule
