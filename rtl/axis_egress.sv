// ==============================================================================
// axis_egress.sv   Result FIFO, status packets and egress stream
// ==============================================================================

module axis_egress #(
  parameter int NUM_UNITS = 2
) (
  input  logic                 half_clk,
  input  logic                 rst_half,
  input  logic                 rst_core_half,
  input  logic                 half_q_first,
  input  logic                 take,
  input  logic [8*32-1:0]      results,
  input  logic [NUM_UNITS-1:0] result_toggle,
  input  logic                 status_toggle,
  input  logic [159:0]         status_words,
  output logic                 status_taken_toggle,
  output logic                 vector_room,
  output logic [31:0]          m_axis_tdata,
  output logic [3:0]           m_axis_tuser,
  output logic                 m_axis_tlast,
  output logic                 m_axis_tvalid,
  input  logic                 m_axis_tready
);

  // Six slots: three vectors in flight over the three-frame latency, one being sent, one status packet, one spare
  localparam int SLOTS      = 6;
  localparam int SLOT_BITS  = $clog2(SLOTS);
  localparam int COUNT_BITS = $clog2(SLOTS + 1);
  localparam int HOLD       = 4 * 32 / NUM_UNITS;
  localparam int HOLD_BITS  = $clog2(HOLD + 1);

  localparam logic [SLOT_BITS-1:0]  LAST_SLOT  = SLOT_BITS'(SLOTS - 1);
  localparam logic [COUNT_BITS:0]   VECTOR_MAX = (COUNT_BITS + 1)'(SLOTS - 1);
  localparam logic [COUNT_BITS:0]   SPARE_MAX  = (COUNT_BITS + 1)'(SLOTS - 2);

  // ----------------------------------------------------------------------------
  // Inputs from clk_core and clk_q
  // ----------------------------------------------------------------------------

  logic                 take_sample;
  logic                 q_first_sample;
  logic [NUM_UNITS-1:0] toggle_sample;
  logic [8*32-1:0]      results_sample;
  logic                 request_sample;

  // Results and toggles are sampled on the same edge, so a sampled toggle
  // change always comes with the complete result set of that vector
  always_ff @(posedge half_clk) begin
    take_sample    <= take;
    q_first_sample <= half_q_first;
    toggle_sample  <= result_toggle;
    results_sample <= results;
    request_sample <= status_toggle;
  end

  // ----------------------------------------------------------------------------
  // Result arrival
  // ----------------------------------------------------------------------------

  // rst_core_half is one clk_half register after rst_core, so it is never
  // later than the reset values of the toggles in toggle_sample. Taking the
  // toggles as seen during that reset keeps their reset from looking like a
  // new result set. rst_half leaves them alone, because a snapshot taken
  // between the flips of two units would pair halves of different vectors.
  logic [NUM_UNITS-1:0] toggle_seen;
  logic                 results_arrived;

  assign results_arrived = &(toggle_sample ^ toggle_seen);

  always_ff @(posedge half_clk) begin
    if (rst_core_half || results_arrived) begin
      toggle_seen <= toggle_sample;
    end
  end

  // ----------------------------------------------------------------------------
  // Reservations and room
  // ----------------------------------------------------------------------------

  logic [COUNT_BITS-1:0] used_slots;
  logic [COUNT_BITS-1:0] reserved_slots;
  logic [COUNT_BITS:0]   committed_slots;
  logic                  take_now;
  logic                  has_reservation;
  logic                  spare_room;
  logic                  take_room;
  logic                  reserve;
  logic                  release_slot;
  logic                  result_write;
  logic                  status_write;
  logic                  status_queued;
  logic                  status_waiting;
  logic                  slot_write;
  logic                  slot_read;

  // A take is held for a whole clk_q cycle and counted once, in the second
  // clk_half cycle of it
  assign take_now        = take_sample && q_first_sample;
  assign committed_slots = used_slots + reserved_slots;
  assign has_reservation = reserved_slots != '0;

  // A status packet or a result set without a reservation must leave one slot
  // free, because a take granted by the last vector_room can still be on its
  // way here
  assign take_room  = committed_slots <= VECTOR_MAX;
  assign spare_room = committed_slots <= SPARE_MAX;

  // A result set that arrives without a reservation is kept only if there is
  // spare room
  assign result_write   = results_arrived && !rst_core_half && (has_reservation || spare_room);
  assign status_waiting = request_sample && !status_taken_toggle && !status_queued;
  assign status_write   = status_waiting && spare_room && !results_arrived;
  assign slot_write   = result_write || status_write;
  assign reserve      = take_now;
  assign release_slot = result_write && has_reservation;

  always_ff @(posedge half_clk) begin
    if (rst_half || rst_core_half) begin
      reserved_slots <= '0;
    end else if (reserve && !release_slot) begin
      reserved_slots <= reserved_slots + 1'b1;
    end else if (release_slot && !reserve) begin
      reserved_slots <= reserved_slots - 1'b1;
    end
  end

  always_ff @(posedge half_clk) begin
    if (rst_half) begin
      used_slots <= '0;
    end else if (slot_write && !slot_read) begin
      used_slots <= used_slots + 1'b1;
    end else if (slot_read && !slot_write) begin
      used_slots <= used_slots - 1'b1;
    end
  end

  // Vectors taken before a reset can still leave the lanes or the units after
  // it, with their reservations gone. No room is granted for four frames after
  // either reset, one more than the longest latency from take to results, so
  // that such a set never uses up the reservation of a later vector.
  logic [HOLD_BITS-1:0] hold_count;

  always_ff @(posedge half_clk) begin
    if (rst_half || rst_core_half) begin
      hold_count <= HOLD_BITS'(HOLD);
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 1'b1;
    end
  end

  // A status packet that waits for spare room holds back new takes, so that
  // an egress slower than the vector rate still drains to it
  always_ff @(posedge half_clk) begin
    if (rst_half) begin
      vector_room <= 1'b0;
    end else begin
      vector_room <= take_room && (hold_count == '0) && !(status_waiting && !spare_room);
    end
  end

  // ----------------------------------------------------------------------------
  // Slot storage
  // ----------------------------------------------------------------------------

  // A slot holds the eight feed words of a vector or the five words of a
  // status packet in its low bits
  logic [8*32-1:0]      slot_data [SLOTS];
  logic [SLOTS-1:0]     slot_status;
  logic [SLOT_BITS-1:0] write_slot;
  logic [SLOT_BITS-1:0] read_slot;
  logic [8*32-1:0]      write_data;

  // The parser holds status_words from before it raises status_toggle until
  // the packet has left, so they are written without a sample of their own
  assign write_data = {results_sample[255:160], status_write ? status_words : results_sample[159:0]};

  always_ff @(posedge half_clk) begin
    if (slot_write) begin
      slot_data[write_slot]   <= write_data;
      slot_status[write_slot] <= status_write;
    end
  end

  always_ff @(posedge half_clk) begin
    if (rst_half) begin
      write_slot <= '0;
    end else if (slot_write) begin
      write_slot <= (write_slot == LAST_SLOT) ? '0 : write_slot + 1'b1;
    end
  end

  always_ff @(posedge half_clk) begin
    if (rst_half) begin
      read_slot <= '0;
    end else if (slot_read) begin
      read_slot <= (read_slot == LAST_SLOT) ? '0 : read_slot + 1'b1;
    end
  end

  // ----------------------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------------------

  logic [2:0]  read_beat;
  logic        head_status;
  logic [31:0] head_word;
  logic        head_last;
  logic        load_allowed;
  logic        beat_load;
  logic        status_sent;

  assign head_status = slot_status[read_slot];
  assign head_word   = slot_data[read_slot][32*read_beat +: 32];
  assign head_last   = head_status ? (read_beat == 3'd4) : (read_beat == 3'd7);

  // In rst_core_half alone only the rest of a status packet already begun is
  // loaded. A vector pauses and goes on after the reset.
  assign load_allowed = !rst_core_half || (head_status && read_beat != 3'd0);
  assign beat_load    = (used_slots != '0) && load_allowed && (!m_axis_tvalid || m_axis_tready);
  assign slot_read    = beat_load && head_last;
  assign status_sent  = slot_read && head_status;

  always_ff @(posedge half_clk) begin
    if (rst_half) begin
      read_beat <= 3'd0;
    end else if (beat_load) begin
      read_beat <= head_last ? 3'd0 : read_beat + 1'b1;
    end
  end

  always_ff @(posedge half_clk) begin
    if (rst_half) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tuser  <= 4'd0;
      m_axis_tlast  <= 1'b0;
    end else if (beat_load) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tuser  <= head_status ? 4'b1000 : {1'b0, read_beat};
      m_axis_tlast  <= head_last;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge half_clk) begin
    if (beat_load) begin
      m_axis_tdata <= head_word;
    end
  end

  // ----------------------------------------------------------------------------
  // Status request handshake
  // ----------------------------------------------------------------------------

  // The acknowledge rises only when the packet has left the FIFO, so the
  // parser merges a request that comes while its packet still waits. rst_half
  // drops a waiting packet and acknowledges its request.
  always_ff @(posedge half_clk) begin
    if (rst_half) begin
      status_queued <= 1'b0;
    end else if (status_write) begin
      status_queued <= 1'b1;
    end else if (status_sent) begin
      status_queued <= 1'b0;
    end
  end

  always_ff @(posedge half_clk) begin
    if (rst_half) begin
      status_taken_toggle <= request_sample;
    end else begin
      status_taken_toggle <= request_sample && (status_taken_toggle || status_sent);
    end
  end

endmodule
