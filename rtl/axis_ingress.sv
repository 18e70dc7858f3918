// ==============================================================================
// axis_ingress.sv   Sample and configuration ingress, vector take
// ==============================================================================

module axis_ingress (
  input  logic         q_clk,
  input  logic         rst_q,
  input  logic         rst_half_q,
  input  logic         rst_core_q,
  input  logic         q_frame_start,
  input  logic         q_frame_lost,
  input  logic [63:0]  s_axis_tdata,
  input  logic [7:0]   s_axis_tkeep,
  input  logic [7:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic         cfg_valid,
  output logic [63:0]  cfg_data,
  output logic [7:0]   cfg_keep,
  output logic         cfg_last,
  input  logic         cfg_room,
  input  logic         cfg_alone,
  output logic         fifo_write,
  output logic [2:0]   fifo_write_index,
  output logic [255:0] fifo_vector,
  output logic         take,
  output logic [2:0]   take_index,
  output logic         take_block_start,
  input  logic         vector_room,
  output logic [15:0]  vector_errors,
  output logic [15:0]  skipped_frames,
  output logic [15:0]  resync_frames
);

  localparam logic [3:0] FILL_LIMIT = 4'd6;

  // ----------------------------------------------------------------------------
  // Beat registers
  // ----------------------------------------------------------------------------

  logic        beat_taken;
  logic        beat_sample;
  logic [63:0] beat_data;
  logic [7:0]  beat_keep;
  logic [7:0]  beat_user;

  assign beat_taken = s_axis_tvalid && s_axis_tready;

  always_ff @(posedge q_clk) begin
    beat_data <= s_axis_tdata;
    beat_keep <= s_axis_tkeep;
    beat_user <= s_axis_tuser;
    cfg_last  <= s_axis_tlast;
    if (rst_q) begin
      beat_sample <= 1'b0;
      cfg_valid   <= 1'b0;
    end else begin
      beat_sample <= beat_taken && !s_axis_tuser[7];
      cfg_valid   <= beat_taken && s_axis_tuser[7];
    end
  end

  assign cfg_data = beat_data;
  assign cfg_keep = beat_keep;

  // ----------------------------------------------------------------------------
  // Vector assembly
  // ----------------------------------------------------------------------------

  logic       lanes_clear;
  logic [1:0] next_pair;
  logic       pair_wait;
  logic       beat_clean;
  logic       beat_first;
  logic       beat_next;
  logic       pair_accept;
  logic [1:0] pair_index;
  logic       vector_error;
  logic       vector_done;

  assign lanes_clear = rst_q || rst_half_q;

  assign beat_clean = !beat_user[6] && (beat_keep == 8'hFF);
  assign beat_first = beat_clean && (beat_user[5:0] == 6'b001_000);
  assign beat_next  = beat_clean && (beat_user[2:0] == {next_pair, 1'b0}) && (beat_user[5:3] == {next_pair, 1'b1});

  // After an error only a pair-0 beat is looked at, and the beats it passes
  // over are dropped without another count
  assign pair_accept  = beat_sample && !lanes_clear && (beat_first || (beat_next && !pair_wait));
  assign pair_index   = (pair_wait || !beat_next) ? 2'd0 : next_pair;
  assign vector_error = beat_sample && !lanes_clear && !pair_wait && !beat_next;
  assign vector_done  = pair_accept && (pair_index == 2'd3);

  always_ff @(posedge q_clk) begin
    if (lanes_clear) begin
      next_pair <= 2'd0;
      pair_wait <= 1'b1;
    end else if (pair_accept) begin
      next_pair <= pair_index + 2'd1;
      pair_wait <= 1'b0;
    end else if (vector_error) begin
      pair_wait <= 1'b1;
    end
  end

  // The pair registers are the vector itself. A new pair-0 beat can land in
  // the cycle of fifo_write, which is safe because the lane FIFOs capture at
  // the same edge.
  always_ff @(posedge q_clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      if (pair_accept && (pair_index == 2'(pair))) begin
        fifo_vector[64*pair +: 64] <= beat_data;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Lane FIFO pointers
  // ----------------------------------------------------------------------------

  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [3:0] fill;

  assign fill = write_pointer - read_pointer;

  always_ff @(posedge q_clk) begin
    fifo_write_index <= write_pointer[2:0];
    if (lanes_clear) begin
      fifo_write    <= 1'b0;
      write_pointer <= 4'd0;
    end else begin
      fifo_write <= vector_done;
      if (vector_done) begin
        write_pointer <= write_pointer + 4'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Vector take
  // ----------------------------------------------------------------------------

  logic       vector_room_q;
  logic       domains_running;
  logic       take_next;
  logic [7:0] vector_count;
  logic       vector_seen;

  always_ff @(posedge q_clk) begin
    vector_room_q <= vector_room;
  end

  assign domains_running = !rst_q && !rst_half_q && !rst_core_q;
  assign take_next       = q_frame_start && !q_frame_lost && (fill != 4'd0) && vector_room_q && domains_running;

  always_ff @(posedge q_clk) begin
    take_index <= read_pointer[2:0];
    if (lanes_clear) begin
      take             <= 1'b0;
      take_block_start <= 1'b0;
      read_pointer     <= 4'd0;
      vector_count     <= 8'd0;
      vector_seen      <= 1'b0;
    end else begin
      take             <= take_next;
      take_block_start <= take_next && vector_seen && (vector_count == 8'd0);
      if (take_next) begin
        read_pointer <= read_pointer + 4'd1;
        vector_count <= vector_count + 8'd1;
        vector_seen  <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Status counters
  // ----------------------------------------------------------------------------

  always_ff @(posedge q_clk) begin
    if (rst_q) begin
      vector_errors  <= 16'd0;
      skipped_frames <= 16'd0;
      resync_frames  <= 16'd0;
    end else begin
      if (vector_error) begin
        vector_errors <= vector_errors + 16'd1;
      end
      if (q_frame_start && !q_frame_lost && !take_next) begin
        skipped_frames <= skipped_frames + 16'd1;
      end
      if (q_frame_lost) begin
        resync_frames <= resync_frames + 16'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Ready
  // ----------------------------------------------------------------------------

  // Ready is decided a cycle ahead, and up to three taken beats are not yet
  // in the fill count, so at most one more vector can complete behind it.
  // A packet let in by cfg_alone may fill the ring, so the beat after its
  // last beat is held until cfg_alone has seen the packet end. cfg_room
  // counts the entries of every beat taken and needs no such hold.
  logic packet_ending;

  assign packet_ending = beat_taken && s_axis_tuser[7] && s_axis_tlast;

  always_ff @(posedge q_clk) begin
    if (rst_q) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= domains_running && (fill <= FILL_LIMIT) && (cfg_room || (cfg_alone && !packet_ending));
    end
  end

endmodule
