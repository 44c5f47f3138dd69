// Unit bench: both register banks and the capture buffer behind the AHB
// slave and bridge legs, with stand-ins for the equalizer, accumulator and
// ORx input

module tb_banks;
  timeunit 1ns;
  timeprecision 1ps;

  import orx_pkg::*;

  // clocks
  logic hclk = 1'b0;
  logic dsp_clk = 1'b0;
  logic orx_clk = 1'b0;

  initial begin
    #0.29;
    forever #0.5 dsp_clk = ~dsp_clk;
  end

  initial begin
    #0.71;
    forever #1.01725 orx_clk = ~orx_clk;
  end

  always #2 hclk = ~hclk;

  // resets
  logic ahb_hresetn = 1'b0;
  logic dsp_rst_n = 1'b0;
  logic orx_rst_n = 1'b0;
  logic ahb_rst;
  logic dsp_rst;
  logic orx_rst;
  logic dsp_rst_in_ahb;
  logic orx_rst_in_ahb;
  logic ahb_rst_in_dsp;
  logic ahb_rst_in_orx;

  assign ahb_rst = ~ahb_hresetn;

  reset_sync u_dsp_rst_sync (.clk(dsp_clk), .rst_n_async(dsp_rst_n), .test_mode(1'b0), .rst_sync(dsp_rst));
  reset_sync u_orx_rst_sync (.clk(orx_clk), .rst_n_async(orx_rst_n), .test_mode(1'b0), .rst_sync(orx_rst));
  reset_sync u_dsp_rst_in_ahb (.clk(hclk), .rst_n_async(dsp_rst_n), .test_mode(1'b0), .rst_sync(dsp_rst_in_ahb));
  reset_sync u_orx_rst_in_ahb (.clk(hclk), .rst_n_async(orx_rst_n), .test_mode(1'b0), .rst_sync(orx_rst_in_ahb));
  reset_sync u_ahb_rst_in_dsp (.clk(dsp_clk), .rst_n_async(ahb_hresetn), .test_mode(1'b0), .rst_sync(ahb_rst_in_dsp));
  reset_sync u_ahb_rst_in_orx (.clk(orx_clk), .rst_n_async(ahb_hresetn), .test_mode(1'b0), .rst_sync(ahb_rst_in_orx));

  // AHB bus
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;
  logic        other_stall = 1'b0;

  assign ahb_hready = ahb_hreadyout & ~other_stall;

  // slave and legs
  logic        dsp_leg_req;
  logic        dsp_leg_write;
  logic [15:0] dsp_leg_addr;
  logic [31:0] dsp_leg_wdata;
  logic        dsp_leg_done;
  logic        dsp_leg_error;
  logic [31:0] dsp_leg_rdata;
  logic        dsp_leg_in_reset;
  logic        dsp_leg_irq;
  logic        orx_leg_req;
  logic        orx_leg_write;
  logic [15:0] orx_leg_addr;
  logic [31:0] orx_leg_wdata;
  logic        orx_leg_done;
  logic        orx_leg_error;
  logic [31:0] orx_leg_rdata;
  logic        orx_leg_in_reset;
  logic        orx_leg_irq;

  ahb_slave u_ahb_slave (
    .clk           (hclk),
    .rst           (ahb_rst),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .dsp_req       (dsp_leg_req),
    .dsp_write     (dsp_leg_write),
    .dsp_addr      (dsp_leg_addr),
    .dsp_wdata     (dsp_leg_wdata),
    .dsp_done      (dsp_leg_done),
    .dsp_error     (dsp_leg_error),
    .dsp_rdata     (dsp_leg_rdata),
    .dsp_in_reset  (dsp_leg_in_reset),
    .dsp_irq       (dsp_leg_irq),
    .orx_req       (orx_leg_req),
    .orx_write     (orx_leg_write),
    .orx_addr      (orx_leg_addr),
    .orx_wdata     (orx_leg_wdata),
    .orx_done      (orx_leg_done),
    .orx_error     (orx_leg_error),
    .orx_rdata     (orx_leg_rdata),
    .orx_in_reset  (orx_leg_in_reset),
    .orx_irq       (orx_leg_irq),
    .scan_en       (1'b0)
  );

  `include "ahb_master.svh"

  logic        dsp_bus_req;
  logic        dsp_bus_write;
  logic [15:0] dsp_bus_addr;
  logic [31:0] dsp_bus_wdata;
  logic        dsp_bus_ack;
  logic [31:0] dsp_bus_rdata;
  logic        dsp_irq_level;
  logic        orx_bus_req;
  logic        orx_bus_write;
  logic [15:0] orx_bus_addr;
  logic [31:0] orx_bus_wdata;
  logic        orx_bus_ack;
  logic [31:0] orx_bus_rdata;
  logic        orx_irq_level;

  reg_bridge u_dsp_bridge (
    .near_clk      (hclk),
    .near_rst      (ahb_rst),
    .near_far_rst  (dsp_rst_in_ahb),
    .near_req      (dsp_leg_req),
    .near_write    (dsp_leg_write),
    .near_addr     (dsp_leg_addr),
    .near_wdata    (dsp_leg_wdata),
    .near_done     (dsp_leg_done),
    .near_error    (dsp_leg_error),
    .near_rdata    (dsp_leg_rdata),
    .near_in_reset (dsp_leg_in_reset),
    .near_irq      (dsp_leg_irq),
    .far_clk       (dsp_clk),
    .far_rst       (dsp_rst),
    .far_near_rst  (ahb_rst_in_dsp),
    .far_req       (dsp_bus_req),
    .far_write     (dsp_bus_write),
    .far_addr      (dsp_bus_addr),
    .far_wdata     (dsp_bus_wdata),
    .far_ack       (dsp_bus_ack),
    .far_rdata     (dsp_bus_rdata),
    .far_irq       (dsp_irq_level),
    .scan_en       (1'b0)
  );

  reg_bridge u_orx_bridge (
    .near_clk      (hclk),
    .near_rst      (ahb_rst),
    .near_far_rst  (orx_rst_in_ahb),
    .near_req      (orx_leg_req),
    .near_write    (orx_leg_write),
    .near_addr     (orx_leg_addr),
    .near_wdata    (orx_leg_wdata),
    .near_done     (orx_leg_done),
    .near_error    (orx_leg_error),
    .near_rdata    (orx_leg_rdata),
    .near_in_reset (orx_leg_in_reset),
    .near_irq      (orx_leg_irq),
    .far_clk       (orx_clk),
    .far_rst       (orx_rst),
    .far_near_rst  (ahb_rst_in_orx),
    .far_req       (orx_bus_req),
    .far_write     (orx_bus_write),
    .far_addr      (orx_bus_addr),
    .far_wdata     (orx_bus_wdata),
    .far_ack       (orx_bus_ack),
    .far_rdata     (orx_bus_rdata),
    .far_irq       (orx_irq_level),
    .scan_en       (1'b0)
  );

  // ORx bank with a stand-in for the rx input
  logic        tone_enable;
  logic        rx_enable;
  logic [31:0] freq0;
  logic [31:0] phase0;
  logic [31:0] freq1;
  logic [31:0] phase1;
  logic [15:0] amp0;
  logic [15:0] amp1;
  logic        start_request;
  logic        start_pending = 1'b0;
  logic        window_active = 1'b0;
  logic        rx_drop = 1'b0;

  orx_regs u_orx_regs (
    .clk           (orx_clk),
    .rst           (orx_rst),
    .bus_req       (orx_bus_req),
    .bus_write     (orx_bus_write),
    .bus_addr      (orx_bus_addr),
    .bus_wdata     (orx_bus_wdata),
    .bus_ack       (orx_bus_ack),
    .bus_rdata     (orx_bus_rdata),
    .irq_level     (orx_irq_level),
    .tone_enable   (tone_enable),
    .rx_enable     (rx_enable),
    .freq0         (freq0),
    .phase0        (phase0),
    .freq1         (freq1),
    .phase1        (phase1),
    .amp0          (amp0),
    .amp1          (amp1),
    .start_request (start_request),
    .start_pending (start_pending),
    .window_active (window_active),
    .rx_drop       (rx_drop),
    .scan_en       (1'b0)
  );

  int start_requests = 0;

  always @(posedge orx_clk) begin
    if (start_request) begin
      start_requests++;
    end
  end

  // equalizer stand-in: fold phase, E0 stream, coefficient commit
  logic                fold_phase;
  logic                e0_valid;
  logic [15:0]         e0_i;
  logic [15:0]         e0_q;
  logic                e0_mark;
  logic                e0_loss;
  logic [BASIS*32-1:0] coef_shadow;
  logic [BASIS*32-1:0] coef_active;
  logic                coef_commit;
  logic                commit_pending;
  logic                eq_drop = 1'b0;
  int                  commit_timer;

  logic stream_on = 1'b0;
  logic mark_next = 1'b0;
  logic loss_next = 1'b0;
  int   serial = 0;
  int   mark_serial = -1;

  function automatic logic [31:0] sample_word(input int index);
    logic [15:0] value_i;
    logic [15:0] value_q;
    value_i = 16'(index) ^ 16'hA5A5;
    value_q = 16'(index * 7 + 3);
    return {value_q, value_i};
  endfunction

  always @(posedge dsp_clk) begin
    if (dsp_rst) begin
      fold_phase <= 1'b0;
      e0_valid <= 1'b0;
      e0_mark <= 1'b0;
      e0_loss <= 1'b0;
    end else begin
      fold_phase <= ~fold_phase;
      e0_valid <= 1'b0;
      e0_mark <= 1'b0;
      e0_loss <= 1'b0;
      if (fold_phase && stream_on && ($urandom_range(7, 0) != 0)) begin
        e0_valid <= 1'b1;
        {e0_q, e0_i} <= sample_word(serial);
        e0_mark <= mark_next;
        e0_loss <= loss_next;
        if (mark_next && (mark_serial < 0)) begin
          mark_serial = serial;
        end
        mark_next = 1'b0;
        loss_next = 1'b0;
        serial++;
      end
    end
  end

  always @(posedge dsp_clk) begin
    if (dsp_rst) begin
      commit_pending <= 1'b0;
      coef_active <= {{(BASIS - 1) * 32{1'b0}}, 32'h0000_4000};
      commit_timer <= 0;
    end else if (coef_commit) begin
      commit_pending <= 1'b1;
      commit_timer <= 40;
    end else if (commit_pending) begin
      commit_timer <= commit_timer - 1;
      if (commit_timer == 1) begin
        commit_pending <= 1'b0;
        coef_active <= coef_shadow;
      end
    end
  end

  // capture buffer
  logic        cap_arm;
  logic        cap_abort;
  logic        cap_orx_reset = 1'b0;
  logic        acc_busy;
  logic        cap_arm_pending;
  logic        cap_armed;
  logic        cap_capturing;
  logic        cap_done;
  logic        cap_error;
  logic [1:0]  cap_cause;
  logic [12:0] cap_count;
  logic        cap_done_event;
  logic        cap_error_event;
  logic        acc_cap_read;
  logic [11:0] acc_cap_addr;
  logic        acc_cap_valid;
  logic [31:0] cap_read_data;
  logic        cap_bus_req;
  logic        cap_bus_write;
  logic [11:0] cap_bus_addr;
  logic [31:0] cap_bus_wdata;
  logic        cap_bus_ack;
  logic [31:0] cap_bus_rdata;

  capture_buffer u_capture (
    .clk          (dsp_clk),
    .rst          (dsp_rst),
    .e0_valid     (e0_valid),
    .e0_i         (e0_i),
    .e0_q         (e0_q),
    .e0_mark      (e0_mark),
    .e0_loss      (e0_loss),
    .fold_phase   (fold_phase),
    .arm          (cap_arm),
    .abort        (cap_abort),
    .orx_reset    (cap_orx_reset),
    .acc_busy     (acc_busy),
    .arm_pending  (cap_arm_pending),
    .armed        (cap_armed),
    .capturing    (cap_capturing),
    .done         (cap_done),
    .error        (cap_error),
    .cause        (cap_cause),
    .sample_count (cap_count),
    .done_event   (cap_done_event),
    .error_event  (cap_error_event),
    .acc_read     (acc_cap_read),
    .acc_addr     (acc_cap_addr),
    .acc_valid    (acc_cap_valid),
    .read_data    (cap_read_data),
    .bus_req      (cap_bus_req),
    .bus_write    (cap_bus_write),
    .bus_addr     (cap_bus_addr),
    .bus_wdata    (cap_bus_wdata),
    .bus_ack      (cap_bus_ack),
    .bus_rdata    (cap_bus_rdata),
    .scan_en      (1'b0)
  );

  // accumulator stand-in: busy for a while after each start, reading the
  // capture buffer back to back and checking every word
  logic        acc_enable;
  logic        acc_start;
  logic [11:0] loop_delay;
  logic [31:0] ref_freq0;
  logic [31:0] ref_phase0;
  logic [31:0] ref_freq1;
  logic [31:0] ref_phase1;
  logic [15:0] ref_amp0;
  logic [15:0] ref_amp1;
  logic        acc_swap;
  logic        acc_clear;
  logic        acc_done_event;
  logic        acc_active_buffer;
  logic        acc_control_pending;
  logic        acc_active_fresh;
  logic [15:0] acc_count;
  logic        acc_bus_req;
  logic [7:0]  acc_bus_addr;
  logic        acc_bus_ack;
  logic [31:0] acc_bus_rdata;

  logic [31:0] capture_model [CAP_SAMPLES];
  int          acc_cycles = 3000;
  int          acc_remaining;
  int          acc_reads = 0;
  int          acc_read_errors = 0;
  logic        swap_pending;
  logic        clear_pending;
  logic [1:0]  acc_bus_delay;
  logic        acc_bus_busy;

  assign acc_start = cap_done_event & acc_enable;
  assign acc_control_pending = swap_pending | clear_pending;

  always @(posedge dsp_clk) begin
    if (dsp_rst) begin
      acc_busy <= 1'b0;
      acc_done_event <= 1'b0;
      acc_cap_read <= 1'b0;
      acc_count <= 16'd0;
      acc_active_buffer <= 1'b0;
      acc_active_fresh <= 1'b1;
      swap_pending <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      acc_done_event <= 1'b0;
      if (acc_start) begin
        acc_busy <= 1'b1;
        acc_remaining <= acc_cycles;
        acc_cap_addr <= 12'(loop_delay);
        acc_cap_read <= 1'b1;
        for (int index = 0; index < CAP_SAMPLES; index++) begin
          capture_model[index] = sample_word(mark_serial + index);
        end
      end else if (acc_busy) begin
        acc_remaining <= acc_remaining - 1;
        if (acc_cap_valid) begin
          acc_reads++;
          if (cap_read_data !== capture_model[acc_cap_addr]) begin
            acc_read_errors++;
          end
          acc_cap_addr <= acc_cap_addr + 12'd1;
          acc_cap_read <= ($urandom_range(3, 0) != 0) && (acc_remaining > 8);
        end else if (!acc_cap_read && (acc_remaining > 8)) begin
          acc_cap_read <= 1'b1;
        end
        if (acc_remaining == 1) begin
          acc_busy <= 1'b0;
          acc_done_event <= 1'b1;
          acc_count <= acc_active_fresh ? 16'd1 : acc_count + 16'd1;
          acc_active_fresh <= 1'b0;
        end
      end

      // swap and clear wait for idle
      if (acc_swap || acc_clear || swap_pending || clear_pending) begin
        if (acc_busy || acc_start) begin
          swap_pending <= swap_pending | acc_swap;
          clear_pending <= clear_pending | acc_clear;
        end else begin
          if (acc_swap || swap_pending) begin
            acc_active_buffer <= ~acc_active_buffer;
          end
          acc_active_fresh <= 1'b1;
          acc_count <= 16'd0;
          swap_pending <= 1'b0;
          clear_pending <= 1'b0;
        end
      end
    end
  end

  // accumulation buffer reads answer after two cycles
  always @(posedge dsp_clk) begin
    if (dsp_rst) begin
      acc_bus_busy <= 1'b0;
      acc_bus_ack <= 1'b0;
    end else begin
      acc_bus_ack <= 1'b0;
      if (acc_bus_req) begin
        acc_bus_busy <= 1'b1;
        acc_bus_delay <= 2'd2;
      end else if (acc_bus_busy) begin
        acc_bus_delay <= acc_bus_delay - 2'd1;
        if (acc_bus_delay == 2'd1) begin
          acc_bus_busy <= 1'b0;
          acc_bus_ack <= 1'b1;
          acc_bus_rdata <= {8'hAC, 16'd0, acc_bus_addr};
        end
      end
    end
  end

  // DSP bank
  dsp_regs u_dsp_regs (
    .clk                 (dsp_clk),
    .rst                 (dsp_rst),
    .bus_req             (dsp_bus_req),
    .bus_write           (dsp_bus_write),
    .bus_addr            (dsp_bus_addr),
    .bus_wdata           (dsp_bus_wdata),
    .bus_ack             (dsp_bus_ack),
    .bus_rdata           (dsp_bus_rdata),
    .irq_level           (dsp_irq_level),
    .acc_enable          (acc_enable),
    .cap_arm             (cap_arm),
    .cap_abort           (cap_abort),
    .cap_arm_pending     (cap_arm_pending),
    .cap_armed           (cap_armed),
    .cap_capturing       (cap_capturing),
    .cap_done            (cap_done),
    .cap_error           (cap_error),
    .cap_cause           (cap_cause),
    .cap_count           (cap_count),
    .cap_done_event      (cap_done_event),
    .cap_error_event     (cap_error_event),
    .loop_delay          (loop_delay),
    .ref_freq0           (ref_freq0),
    .ref_phase0          (ref_phase0),
    .ref_freq1           (ref_freq1),
    .ref_phase1          (ref_phase1),
    .ref_amp0            (ref_amp0),
    .ref_amp1            (ref_amp1),
    .acc_swap            (acc_swap),
    .acc_clear           (acc_clear),
    .acc_busy            (acc_busy),
    .acc_start           (acc_start),
    .acc_done_event      (acc_done_event),
    .acc_active_buffer   (acc_active_buffer),
    .acc_control_pending (acc_control_pending),
    .acc_active_fresh    (acc_active_fresh),
    .acc_count           (acc_count),
    .coef_shadow         (coef_shadow),
    .coef_commit         (coef_commit),
    .commit_pending      (commit_pending),
    .coef_active         (coef_active),
    .eq_drop             (eq_drop),
    .cap_bus_req         (cap_bus_req),
    .cap_bus_write       (cap_bus_write),
    .cap_bus_addr        (cap_bus_addr),
    .cap_bus_wdata       (cap_bus_wdata),
    .cap_bus_ack         (cap_bus_ack),
    .cap_bus_rdata       (cap_bus_rdata),
    .acc_bus_req         (acc_bus_req),
    .acc_bus_addr        (acc_bus_addr),
    .acc_bus_ack         (acc_bus_ack),
    .acc_bus_rdata       (acc_bus_rdata),
    .scan_en             (1'b0)
  );

  // pulse counters
  int arm_pulses = 0;
  int abort_pulses = 0;
  int swap_pulses = 0;
  int clear_pulses = 0;
  int commit_pulses = 0;

  always @(posedge dsp_clk) begin
    arm_pulses += cap_arm;
    abort_pulses += cap_abort;
    swap_pulses += acc_swap;
    clear_pulses += acc_clear;
    commit_pulses += coef_commit;
  end

  // Rules watched on every cycle: a pending arm is never taken while the
  // accumulator is busy or in the cycle of done_event, the capture write
  // slot never meets a read slot, and an AHB access to the capture buffer is
  // answered within one slot of waiting (seven cycles from the request).
  logic armed_before = 1'b0;
  logic busy_before = 1'b0;
  logic done_event_before = 1'b0;
  int   bus_wait = -1;
  int   bus_wait_worst = 0;

  always @(posedge dsp_clk) begin
    if (!dsp_rst) begin
      if (cap_armed && !armed_before) begin
        check(!busy_before && !done_event_before, "arm taken while the accumulator is busy");
      end
      if (u_capture.capture_write && (u_capture.acc_take || u_capture.bus_take)) begin
        check(1'b0, "capture write and read in one slot");
      end
      if (cap_bus_req) begin
        bus_wait = 0;
      end else if (bus_wait >= 0) begin
        bus_wait++;
      end
      if (cap_bus_ack) begin
        if (bus_wait > bus_wait_worst) begin
          bus_wait_worst = bus_wait;
        end
        bus_wait = -1;
      end
    end
    armed_before = cap_armed;
    busy_before = acc_busy;
    done_event_before = cap_done_event;
  end

  // register map
  localparam logic [15:0] ORX_CTRL      = 16'h0100;
  localparam logic [15:0] CAP_START     = 16'h0104;
  localparam logic [15:0] FREQ0         = 16'h0108;
  localparam logic [15:0] PHASE0        = 16'h010C;
  localparam logic [15:0] FREQ1         = 16'h0110;
  localparam logic [15:0] PHASE1        = 16'h0114;
  localparam logic [15:0] AMP           = 16'h0118;
  localparam logic [15:0] ORX_STATUS    = 16'h011C;
  localparam logic [15:0] RX_DROP_COUNT = 16'h0120;
  localparam logic [15:0] ORX_IRQ       = 16'h0124;
  localparam logic [15:0] ORX_IRQ_EN    = 16'h0128;
  localparam logic [15:0] DSP_CTRL      = 16'h0200;
  localparam logic [15:0] CAP_CTRL      = 16'h0204;
  localparam logic [15:0] CAP_STATUS    = 16'h0208;
  localparam logic [15:0] LOOP_DELAY    = 16'h020C;
  localparam logic [15:0] REF_FREQ0     = 16'h0210;
  localparam logic [15:0] REF_PHASE0    = 16'h0214;
  localparam logic [15:0] REF_FREQ1     = 16'h0218;
  localparam logic [15:0] REF_PHASE1    = 16'h021C;
  localparam logic [15:0] REF_AMP       = 16'h0220;
  localparam logic [15:0] ACC_CTRL      = 16'h0224;
  localparam logic [15:0] ACC_COUNT     = 16'h0228;
  localparam logic [15:0] COEF_COMMIT   = 16'h022C;
  localparam logic [15:0] EQ_DROP_COUNT = 16'h0230;
  localparam logic [15:0] DSP_IRQ       = 16'h0234;
  localparam logic [15:0] DSP_IRQ_EN    = 16'h0238;
  localparam logic [15:0] COEF_SHADOW   = 16'h0240;
  localparam logic [15:0] COEF_ACTIVE   = 16'h0280;

  // CAP_STATUS fields
  localparam logic [31:0] ARM_PENDING  = 32'h01;
  localparam logic [31:0] ARMED        = 32'h02;
  localparam logic [31:0] CAPTURING    = 32'h04;
  localparam logic [31:0] ACCUMULATING = 32'h08;
  localparam logic [31:0] DONE         = 32'h10;
  localparam logic [31:0] ERROR        = 32'h20;

  function automatic logic [31:0] status_value(input logic [31:0] flags, input int cause, input int count);
    return flags | (32'(cause) << 6) | (32'(count) << 8);
  endfunction

  task automatic read_value(input logic [15:0] addr, output logic [31:0] rdata);
    logic error;
    ahb_read(addr, rdata, error);
    check(error === 1'b0, $sformatf("read %h got ERROR", addr));
  endtask

  // polls a register until (value & mask) == expected
  task automatic poll(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] expected,
                      input string what);
    logic [31:0] rdata;
    int          tries;
    tries = 0;
    do begin
      read_value(addr, rdata);
      tries++;
    end while (((rdata & mask) !== expected) && (tries < 2000));
    check((rdata & mask) === expected, $sformatf("%s: %h reads %h", what, addr, rdata));
  endtask

  task automatic wait_dsp(input int cycles);
    repeat (cycles) @(posedge dsp_clk);
  endtask

  task automatic wait_samples(input int count);
    int target;
    target = serial + count;
    while (serial < target) begin
      @(posedge dsp_clk);
    end
  endtask

  // writes and checks a word against the model of that write
  task automatic write_read(input logic [15:0] addr, input logic [31:0] wdata, input logic [31:0] mask);
    write_ok(addr, wdata);
    read_expect(addr, wdata & mask);
  endtask

  // capture sequence up to the mark
  task automatic start_capture();
    mark_serial = -1;
    write_ok(CAP_CTRL, 32'h1);
    poll(CAP_STATUS, 32'hFF, ARMED, "armed");
    wait_samples(5);
    mark_next = 1'b1;
    wait (mark_serial >= 0);
  endtask

  // tests
  logic [31:0] value;
  logic [31:0] random_word;
  int          samples_before;

  initial begin
    wait_hclk(6);
    dsp_rst_n = 1'b1;
    orx_rst_n = 1'b1;
    wait_hclk(1);
    #0.1;
    ahb_hresetn = 1'b1;
    wait_legs_ready();

    // reset values
    read_expect(ORX_CTRL, 32'd0);
    read_expect(CAP_START, 32'd0);
    read_expect(FREQ0, 32'd0);
    read_expect(PHASE0, 32'd0);
    read_expect(FREQ1, 32'd0);
    read_expect(PHASE1, 32'd0);
    read_expect(AMP, 32'd0);
    read_expect(ORX_STATUS, 32'd0);
    read_expect(RX_DROP_COUNT, 32'd0);
    read_expect(ORX_IRQ, 32'd0);
    read_expect(ORX_IRQ_EN, 32'd0);
    read_expect(DSP_CTRL, 32'd0);
    read_expect(CAP_CTRL, 32'd0);
    read_expect(CAP_STATUS, 32'd0);
    read_expect(LOOP_DELAY, 32'd0);
    read_expect(REF_FREQ0, 32'd0);
    read_expect(REF_PHASE0, 32'd0);
    read_expect(REF_FREQ1, 32'd0);
    read_expect(REF_PHASE1, 32'd0);
    read_expect(REF_AMP, 32'd0);
    read_expect(ACC_CTRL, 32'h4);
    read_expect(ACC_COUNT, 32'd0);
    read_expect(COEF_COMMIT, 32'd0);
    read_expect(EQ_DROP_COUNT, 32'd0);
    read_expect(DSP_IRQ, 32'd0);
    read_expect(DSP_IRQ_EN, 32'd0);
    for (int index = 0; index < BASIS; index++) begin
      read_expect(COEF_SHADOW + 16'(4 * index), (index == 0) ? 32'h0000_4000 : 32'd0);
      read_expect(COEF_ACTIVE + 16'(4 * index), (index == 0) ? 32'h0000_4000 : 32'd0);
    end

    // read-write registers and the outputs they drive
    write_read(ORX_CTRL, 32'hFFFF_FFFF, 32'h3);
    check(tone_enable && rx_enable, "ORX_CTRL outputs");
    write_read(ORX_CTRL, 32'h2, 32'h3);
    check(!tone_enable && rx_enable, "ORX_CTRL outputs after 0x2");
    random_word = $urandom;
    write_read(FREQ0, random_word, 32'hFFFF_FFFF);
    check(freq0 === random_word, "freq0 output");
    random_word = $urandom;
    write_read(PHASE0, random_word, 32'hFFFF_FFFF);
    check(phase0 === random_word, "phase0 output");
    random_word = $urandom;
    write_read(FREQ1, random_word, 32'hFFFF_FFFF);
    check(freq1 === random_word, "freq1 output");
    random_word = $urandom;
    write_read(PHASE1, random_word, 32'hFFFF_FFFF);
    check(phase1 === random_word, "phase1 output");
    random_word = $urandom;
    write_read(AMP, random_word, 32'hFFFF_FFFF);
    check({amp1, amp0} === random_word, "amp outputs");
    write_read(ORX_IRQ_EN, 32'hFFFF_FFFF, 32'h1);
    write_read(ORX_IRQ_EN, 32'h0, 32'h1);
    write_read(DSP_CTRL, 32'hFFFF_FFFE, 32'h1);
    check(!acc_enable, "acc_enable after 0xFFFFFFFE");
    write_read(LOOP_DELAY, 32'hFFFF_F123, 32'hFFF);
    check(loop_delay === 12'h123, "loop_delay output");
    random_word = $urandom;
    write_read(REF_FREQ0, random_word, 32'hFFFF_FFFF);
    check(ref_freq0 === random_word, "ref_freq0 output");
    random_word = $urandom;
    write_read(REF_PHASE0, random_word, 32'hFFFF_FFFF);
    check(ref_phase0 === random_word, "ref_phase0 output");
    random_word = $urandom;
    write_read(REF_FREQ1, random_word, 32'hFFFF_FFFF);
    check(ref_freq1 === random_word, "ref_freq1 output");
    random_word = $urandom;
    write_read(REF_PHASE1, random_word, 32'hFFFF_FFFF);
    check(ref_phase1 === random_word, "ref_phase1 output");
    random_word = $urandom;
    write_read(REF_AMP, random_word, 32'hFFFF_FFFF);
    check({ref_amp1, ref_amp0} === random_word, "ref_amp outputs");
    write_read(DSP_IRQ_EN, 32'hFFFF_FFF5, 32'hF);
    write_read(DSP_IRQ_EN, 32'h0, 32'hF);
    for (int index = 0; index < BASIS; index++) begin
      random_word = $urandom;
      write_read(COEF_SHADOW + 16'(4 * index), random_word, 32'hFFFF_FFFF);
      check(coef_shadow[index*32 +: 32] === random_word, $sformatf("coef_shadow[%0d] output", index));
    end

    // read-only registers ignore writes with OKAY
    write_ok(ORX_STATUS, 32'hFFFF_FFFF);
    write_ok(CAP_STATUS, 32'hFFFF_FFFF);
    write_ok(ACC_COUNT, 32'hFFFF_FFFF);
    write_ok(COEF_ACTIVE, 32'hFFFF_FFFF);
    read_expect(CAP_STATUS, 32'd0);
    read_expect(COEF_ACTIVE, 32'h0000_4000);

    // status inputs
    @(posedge orx_clk);
    #0.1;
    start_pending = 1'b1;
    window_active = 1'b1;
    read_expect(ORX_STATUS, 32'h3);
    @(posedge orx_clk);
    #0.1;
    start_pending = 1'b0;
    read_expect(ORX_STATUS, 32'h2);
    @(posedge orx_clk);
    #0.1;
    window_active = 1'b0;

    // command pulses, one per write of 1 and none for 0
    write_ok(CAP_START, 32'h0);
    write_ok(CAP_START, 32'h1);
    write_ok(CAP_START, 32'hFFFF_FFFF);
    read_expect(CAP_START, 32'd0);
    check(start_requests == 2, $sformatf("start_request pulses %0d, expected 2", start_requests));
    write_ok(ACC_CTRL, 32'h1);
    write_ok(ACC_CTRL, 32'h2);
    write_ok(ACC_CTRL, 32'h0);
    check(swap_pulses == 1 && clear_pulses == 1, "swap and clear pulses");
    read_expect(ACC_CTRL, 32'h5);
    read_expect(ACC_COUNT, 32'd0);

    // coefficient commit: pending reads back, then the active set follows
    write_ok(COEF_COMMIT, 32'h1);
    read_expect(COEF_COMMIT, 32'h1);
    wait_dsp(50);
    read_expect(COEF_COMMIT, 32'h0);
    check(commit_pulses == 1, "one commit pulse");
    for (int index = 0; index < BASIS; index++) begin
      read_expect(COEF_ACTIVE + 16'(4 * index), coef_shadow[index*32 +: 32]);
    end

    // drop counters, sticky bits and interrupt levels
    for (int index = 0; index < 37; index++) begin
      @(posedge orx_clk);
      #0.1;
      rx_drop = 1'b1;
      @(posedge orx_clk);
      #0.1;
      rx_drop = 1'b0;
    end
    read_expect(RX_DROP_COUNT, 32'd37);
    read_expect(ORX_IRQ, 32'h1);
    check(irq === 1'b0, "irq stays low while disabled");
    write_ok(ORX_IRQ_EN, 32'h1);
    wait_hclk(4);
    check(irq === 1'b1, "irq from RX_DROP");
    read_expect(16'h0004, 32'h8);
    write_ok(RX_DROP_COUNT, 32'h0);
    read_expect(RX_DROP_COUNT, 32'd0);
    read_expect(ORX_IRQ, 32'h1);
    write_ok(ORX_IRQ, 32'h0);
    read_expect(ORX_IRQ, 32'h1);
    write_ok(ORX_IRQ, 32'h1);
    read_expect(ORX_IRQ, 32'h0);
    wait_hclk(4);
    check(irq === 1'b0, "irq low after the clear");

    for (int index = 0; index < 23; index++) begin
      @(posedge dsp_clk);
      #0.1;
      eq_drop = 1'b1;
      @(posedge dsp_clk);
      #0.1;
      eq_drop = 1'b0;
    end
    read_expect(EQ_DROP_COUNT, 32'd23);
    read_expect(DSP_IRQ, 32'h1);
    write_ok(DSP_IRQ_EN, 32'h1);
    wait_hclk(4);
    check(irq === 1'b1, "irq from EQ_DROP");
    read_expect(16'h0004, 32'h4);
    write_ok(EQ_DROP_COUNT, 32'h5);
    read_expect(EQ_DROP_COUNT, 32'd0);
    write_ok(DSP_IRQ, 32'hF);
    read_expect(DSP_IRQ, 32'h0);
    write_ok(DSP_IRQ_EN, 32'h0);

    // accumulation window reads go to the accumulator
    read_expect(16'h8000, 32'hAC00_0000);
    read_expect(16'h83FC, 32'hAC00_00FF);
    read_expect(16'h8124, 32'hAC00_0049);

    // capture buffer written and read over AHB while idle
    for (int index = 0; index < 32; index++) begin
      value = $urandom;
      write_read(16'h4000 + 16'(4 * ((index * 131) % CAP_SAMPLES)), value, 32'hFFFF_FFFF);
    end

    // a full capture with the accumulator off
    stream_on = 1'b1;
    write_ok(DSP_CTRL, 32'h0);
    start_capture();
    read_value(CAP_STATUS, value);
    check((value & 32'hFF) === CAPTURING, $sformatf("capturing after the mark: %h", value));
    read_expect(16'h4000, sample_word(mark_serial));
    poll(CAP_STATUS, 32'hFF, DONE, "capture done");
    read_expect(CAP_STATUS, status_value(DONE, 0, 4096));
    read_expect(DSP_IRQ, 32'h2);
    for (int index = 0; index < 64; index++) begin
      int sample;
      sample = (index < 2) ? index * 4095 : $urandom_range(CAP_SAMPLES - 1, 0);
      read_expect(16'h4000 + 16'(4 * sample), sample_word(mark_serial + sample));
    end

    // loss flag while capturing ends with cause 1
    write_ok(DSP_IRQ, 32'hF);
    start_capture();
    wait_samples(100);
    loss_next = 1'b1;
    poll(CAP_STATUS, 32'hFF, ERROR | (32'd1 << 6), "loss flag");
    samples_before = serial - mark_serial;
    read_value(CAP_STATUS, value);
    check(value[20:8] > 100 && value[20:8] < samples_before, $sformatf("samples written before the loss: %0d", value[20:8]));
    read_expect(DSP_IRQ, 32'h4);
    write_ok(DSP_IRQ, 32'h4);

    // a loss flag on the marked sample itself is from before the start
    mark_serial = -1;
    write_ok(CAP_CTRL, 32'h1);
    poll(CAP_STATUS, 32'hFF, ARMED, "armed for loss on the mark");
    loss_next = 1'b1;
    mark_next = 1'b1;
    wait (mark_serial >= 0);
    wait_samples(20);
    read_value(CAP_STATUS, value);
    check((value & 32'hFF) === CAPTURING, $sformatf("loss on the mark ignored: %h", value));

    // a second mark while capturing ends with cause 1
    mark_next = 1'b1;
    poll(CAP_STATUS, 32'hFF, ERROR | (32'd1 << 6), "second mark");

    // ORx reset while armed and while capturing ends with cause 2
    write_ok(CAP_CTRL, 32'h1);
    poll(CAP_STATUS, 32'hFF, ARMED, "armed for ORx reset");
    @(posedge dsp_clk);
    #0.1;
    cap_orx_reset = 1'b1;
    wait_dsp(10);
    cap_orx_reset = 1'b0;
    read_expect(CAP_STATUS, status_value(ERROR, 2, 0));
    start_capture();
    wait_samples(50);
    @(posedge dsp_clk);
    #0.1;
    cap_orx_reset = 1'b1;
    wait_dsp(10);
    cap_orx_reset = 1'b0;
    read_value(CAP_STATUS, value);
    check((value & 32'hFF) === (ERROR | (32'd2 << 6)) && value[20:8] >= 50, $sformatf("ORx reset while capturing: %h", value));

    // abort while armed, while capturing, and of a pending arm
    write_ok(CAP_CTRL, 32'h1);
    poll(CAP_STATUS, 32'hFF, ARMED, "armed for abort");
    write_ok(CAP_CTRL, 32'h2);
    read_expect(CAP_STATUS, status_value(ERROR, 3, 0));
    start_capture();
    wait_samples(30);
    write_ok(CAP_CTRL, 32'h1);
    read_value(CAP_STATUS, value);
    check((value & 32'hFF) === (CAPTURING | ARM_PENDING), $sformatf("arm while capturing is pending: %h", value));
    write_ok(CAP_CTRL, 32'h2);
    read_value(CAP_STATUS, value);
    check((value & 32'hFF) === (ERROR | (32'd3 << 6)), $sformatf("abort ends the capture and the pending arm: %h", value));
    wait_samples(20);
    read_value(CAP_STATUS, value);
    check((value & 32'hFF) === (ERROR | (32'd3 << 6)), $sformatf("no arm after the abort: %h", value));
    write_ok(CAP_CTRL, 32'h3);
    read_value(CAP_STATUS, value);
    check((value & 32'hFF) === (ERROR | (32'd3 << 6)), $sformatf("arm and abort together: %h", value));
    check(abort_pulses == 3, $sformatf("abort pulses %0d", abort_pulses));

    // A capture with the accumulator on. An arm written during the capture
    // is pending until the accumulator is idle, and AHB reads of the capture
    // buffer run against back-to-back accumulator reads.
    write_ok(DSP_IRQ, 32'hF);
    write_ok(DSP_CTRL, 32'h1);
    write_ok(LOOP_DELAY, 32'd5);
    start_capture();
    write_ok(CAP_CTRL, 32'h1);
    read_value(CAP_STATUS, value);
    check((value & 32'hFF) === (CAPTURING | ARM_PENDING), $sformatf("arm pending during capture: %h", value));
    poll(CAP_STATUS, 32'hFF, ACCUMULATING | ARM_PENDING | DONE, "accumulating with an arm pending");
    write_ok(ACC_CTRL, 32'h1);
    read_value(ACC_CTRL, value);
    check(value[1] === 1'b1, "swap pending while accumulating");
    for (int index = 0; index < 24; index++) begin
      int sample;
      sample = $urandom_range(CAP_SAMPLES - 1, 0);
      read_expect(16'h4000 + 16'(4 * sample), sample_word(mark_serial + sample));
    end
    poll(CAP_STATUS, 32'hFF, ARMED, "pending arm taken after the accumulation");
    read_expect(DSP_IRQ, 32'hA);
    read_value(ACC_CTRL, value);
    check(value[1] === 1'b0, "swap done once idle");
    check(acc_reads > 100 && acc_read_errors == 0,
          $sformatf("accumulator reads %0d, wrong %0d", acc_reads, acc_read_errors));
    write_ok(CAP_CTRL, 32'h2);
    stream_on = 1'b0;
    check(bus_wait_worst > 0 && bus_wait_worst <= 7,
          $sformatf("worst capture-buffer AHB wait %0d cycles", bus_wait_worst));
    $display("accumulator reads %0d, worst AHB wait %0d cycles", acc_reads, bus_wait_worst);

    // DSP reset clears the bank but leaves the capture buffer contents
    dsp_rst_n = 1'b0;
    #20;
    dsp_rst_n = 1'b1;
    wait_legs_ready();
    read_expect(CAP_STATUS, 32'd0);
    read_expect(DSP_CTRL, 32'd0);
    read_expect(COEF_SHADOW, 32'h0000_4000);
    read_expect(16'h4000 + 16'(4 * 77), sample_word(mark_serial + 77));

    finish_run();
  end

  // time-out
  initial begin
    #400_000;
    check(1'b0, "time-out");
    finish_run();
  end

endmodule
