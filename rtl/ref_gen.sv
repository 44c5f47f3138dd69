// Tone reference of the accumulator. A step takes the tone sample of the
// current NCO phases, computed exactly as the tone generator does, and then
// advances both phases by one sample. One sine table port and one multiplier
// are shared by the four products (cos0, sin0, cos1, sin1), so the sample is
// on tone_i/tone_q, with ready set, 11 cycles after the step.

module ref_gen (
  input  logic        clk,
  input  logic        rst,
  input  logic        load,
  input  logic        step,
  input  logic [31:0] freq0,
  input  logic [31:0] phase0,
  input  logic [31:0] freq1,
  input  logic [31:0] phase1,
  input  logic [15:0] amp0,
  input  logic [15:0] amp1,
  output logic        ready,
  output logic [15:0] tone_i,
  output logic [15:0] tone_q,
  input  logic        scan_en
);

  // cycles after a step, one-hot
  logic [9:0] step_cycle;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_cycle <= '0;
    end else begin
      step_cycle <= {step_cycle[8:0], step};
    end
  end

  // phases
  logic [31:0] nco_phase0;
  logic [31:0] nco_phase1;

  nco u_nco0 (
    .clk         (clk),
    .rst         (rst),
    .load        (load),
    .start_phase (phase0),
    .advance     (step_cycle[3]),
    .freq        (freq0),
    .phase       (nco_phase0)
  );

  nco u_nco1 (
    .clk         (clk),
    .rst         (rst),
    .load        (load),
    .start_phase (phase1),
    .advance     (step_cycle[3]),
    .freq        (freq1),
    .phase       (nco_phase1)
  );

  // table angle: cos0, sin0, cos1, sin1 in step cycles 0 to 3
  logic [10:0] angle_next;
  logic [10:0] angle;
  logic [15:0] sine;

  always_comb begin
    if (step_cycle[0]) begin
      angle_next = nco_phase0[31:21] + 11'h200;
    end else if (step_cycle[1]) begin
      angle_next = nco_phase0[31:21];
    end else if (step_cycle[2]) begin
      angle_next = nco_phase1[31:21] + 11'h200;
    end else begin
      angle_next = nco_phase1[31:21];
    end
  end

  always_ff @(posedge clk) begin
    angle <= angle_next;
  end

  sine_table #(
    .PORTS (1)
  ) u_sine_table (
    .clk   (clk),
    .angle (angle),
    .sine  (sine)
  );

  // amplitude scaling, split in byte halves of the amplitude
  logic [15:0]        amp;
  logic signed [15:0] sine_value;
  logic signed [8:0]  amp_low;
  logic signed [8:0]  amp_high;
  logic signed [24:0] scaled_low;
  logic signed [24:0] scaled_high;
  logic signed [31:0] scaled;

  // The amplitude is selected one cycle ahead and registered, so that the
  // multiplier starts from a register on the ungated clock: selected in the
  // same cycle, from the configuration registers' gated clock, the path
  // missed 1 GHz at SS by 0.5 ps after routing. Cycles 5 and 6 use amp1, as
  // before.
  always_ff @(posedge clk) begin
    amp <= (step_cycle[4] | step_cycle[5]) ? amp1 : amp0;
  end
  assign sine_value = sine;
  assign amp_low = {1'b0, amp[7:0]};
  assign amp_high = {1'b0, amp[15:8]};

  always_ff @(posedge clk) begin
    scaled_low <= sine_value * amp_low;
    scaled_high <= sine_value * amp_high;
  end

  always_ff @(posedge clk) begin
    scaled <= (32'(scaled_high) <<< 8) + 32'(scaled_low);
  end

  // sums of the two tones with the rounding constant
  logic               sum_i_clk;
  logic               sum_q_clk;
  logic signed [32:0] sum_i;
  logic signed [32:0] sum_q;

  clock_gate u_sum_i_gate (
    .clk         (clk),
    .enable      (step_cycle[5] | step_cycle[7]),
    .test_enable (scan_en),
    .gated_clk   (sum_i_clk)
  );

  always_ff @(posedge sum_i_clk) begin
    if (step_cycle[5]) begin
      sum_i <= 33'(scaled) + 33'sh8000;
    end else begin
      sum_i <= sum_i + 33'(scaled);
    end
  end

  clock_gate u_sum_q_gate (
    .clk         (clk),
    .enable      (step_cycle[6] | step_cycle[8]),
    .test_enable (scan_en),
    .gated_clk   (sum_q_clk)
  );

  always_ff @(posedge sum_q_clk) begin
    if (step_cycle[6]) begin
      sum_q <= 33'(scaled) + 33'sh8000;
    end else begin
      sum_q <= sum_q + 33'(scaled);
    end
  end

  // shift by 16 and saturate
  logic [16:0] wide_i;
  logic [16:0] wide_q;
  logic        tone_clk;

  assign wide_i = sum_i[32:16];
  assign wide_q = sum_q[32:16];

  clock_gate u_tone_gate (
    .clk         (clk),
    .enable      (step_cycle[9]),
    .test_enable (scan_en),
    .gated_clk   (tone_clk)
  );

  always_ff @(posedge tone_clk) begin
    if (wide_i[16] != wide_i[15]) begin
      tone_i <= {wide_i[16], {15{~wide_i[16]}}};
    end else begin
      tone_i <= wide_i[15:0];
    end
    if (wide_q[16] != wide_q[15]) begin
      tone_q <= {wide_q[16], {15{~wide_q[16]}}};
    end else begin
      tone_q <= wide_q[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst | load | step) begin
      ready <= 1'b0;
    end else if (step_cycle[9]) begin
      ready <= 1'b1;
    end
  end

endmodule
