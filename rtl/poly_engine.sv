// ==============================================================================
// poly_engine.sv   Cubic Doppler and delay polynomial evaluation
// ==============================================================================

module poly_engine (
  input  logic         q_clk,
  input  logic         rst_q,
  input  logic         take,
  input  logic         take_block_start,
  input  logic         segment_write,
  input  logic [3:0]   segment_value,
  output logic         engine_ready,
  output logic         engine_read,
  output logic [7:0]   engine_address,
  input  logic [63:0]  doppler_word,
  input  logic [63:0]  delay_word,
  output logic         poly_apply,
  output logic [255:0] omega_all,
  output logic [191:0] tau_all,
  output logic         engine_armed,
  output logic [3:0]   engine_segment
);

  localparam logic [31:0] DELAY_LOW  = 32'h0200_0000;
  localparam logic [31:0] DELAY_HIGH = 32'hFA00_0000;

  // Each beam takes seven steps. Steps 0 and 1 read pair 1 (c2, c3) and
  // steps 2 to 5 read pair 0 (c0, c1) of both tables. Steps 1 to 6 each form
  // one Horner sum from the word read in the step before, Doppler in the odd
  // and delay in the even steps, so a word is read twice rather than held.
  localparam logic [2:0] STEP_FIRST_LOW = 3'd2;
  localparam logic [2:0] STEP_C1_LAST   = 3'd4;
  localparam logic [2:0] STEP_OMEGA     = 3'd5;
  localparam logic [2:0] STEP_TAU       = 3'd6;

  // ----------------------------------------------------------------------------
  // Position and control
  // ----------------------------------------------------------------------------

  logic       busy;
  logic       results_ready;
  logic [7:0] position;
  logic [2:0] beam;
  logic [2:0] step;
  logic       block_start;
  logic       advance;
  logic       start;

  assign block_start  = take && take_block_start;
  assign poly_apply   = block_start && results_ready;
  assign advance      = block_start && engine_armed && !busy;
  assign start        = segment_write || advance;
  assign engine_ready = !busy;

  always_ff @(posedge q_clk) begin
    if (rst_q) begin
      busy           <= 1'b0;
      results_ready  <= 1'b0;
      engine_armed   <= 1'b0;
      engine_segment <= 4'd0;
      position       <= 8'd0;
      beam           <= 3'd0;
      step           <= 3'd0;
    end else begin
      if (poly_apply) begin
        results_ready <= 1'b0;
      end

      if (segment_write) begin
        engine_segment <= segment_value;
        position       <= 8'd0;
        engine_armed   <= 1'b1;
      end else if (advance) begin
        position <= position + 8'd1;
        if (position == 8'hFF) begin
          engine_segment <= engine_segment + 4'd1;
        end
      end

      if (start) begin
        busy          <= 1'b1;
        results_ready <= 1'b0;
        beam          <= 3'd0;
        step          <= 3'd0;
      end else if (busy) begin
        if (step == STEP_TAU) begin
          step <= 3'd0;
          beam <= beam + 3'd1;
          if (beam == 3'd7) begin
            busy          <= 1'b0;
            results_ready <= 1'b1;
          end
        end else begin
          step <= step + 3'd1;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Coefficient reads
  // ----------------------------------------------------------------------------

  assign engine_read    = busy && (step != STEP_TAU);
  assign engine_address = {beam, engine_segment, step < STEP_FIRST_LOW};

  // ----------------------------------------------------------------------------
  // Horner step
  // ----------------------------------------------------------------------------

  logic               use_delay;
  logic [63:0]        word;
  logic signed [31:0] doppler_sum;
  logic signed [31:0] delay_sum;
  logic signed [31:0] operand;
  logic [31:0]        addend;
  logic signed [8:0]  position_signed;
  logic signed [40:0] product;
  logic [31:0]        sum;
  logic [23:0]        tau_value;

  assign use_delay = !step[0];
  assign word      = use_delay ? delay_word : doppler_word;

  always_comb begin
    if (step <= STEP_FIRST_LOW) begin
      operand = word[63:32];
    end else if (use_delay) begin
      operand = delay_sum;
    end else begin
      operand = doppler_sum;
    end
  end

  assign addend          = (step > STEP_FIRST_LOW && step <= STEP_C1_LAST) ? word[63:32] : word[31:0];
  assign position_signed = {1'b0, position};
  assign product         = operand * position_signed;
  assign sum             = addend + product[39:8];

  // The delay sum is compared as unsigned, since 250 << 24 needs all 32 bits
  always_comb begin
    if (sum < DELAY_LOW) begin
      tau_value = DELAY_LOW[31:8];
    end else if (sum > DELAY_HIGH) begin
      tau_value = DELAY_HIGH[31:8];
    end else begin
      tau_value = sum[31:8];
    end
  end

  always_ff @(posedge q_clk) begin
    if (busy && (step != 3'd0)) begin
      if (use_delay) begin
        delay_sum <= sum;
      end else begin
        doppler_sum <= sum;
      end
    end
  end

  // Result registers, one enable per beam
  for (genvar index = 0; index < 8; index++) begin : results
    always_ff @(posedge q_clk) begin
      if (busy && (step == STEP_OMEGA) && (beam == 3'(index))) begin
        omega_all[32*index +: 32] <= sum;
      end
      if (busy && (step == STEP_TAU) && (beam == 3'(index))) begin
        tau_all[24*index +: 24] <= tau_value;
      end
    end
  end

endmodule
