// Observation-receiver linearity calibrator. Two tones go out to the
// calibration loopback, ORx samples come back through the sample FIFO into
// the DSP domain, where the equalizer corrects each one for the learner and
// the capture buffer and accumulator build the normal equations that
// firmware solves. Each domain has its own clock root and reset.

module orx_cal
  import orx_pkg::*;
(
  input  logic        dsp_clk,
  input  logic        dsp_rst_n,
  input  logic        orx_clk,
  input  logic        orx_rst_n,
  input  logic        hclk,
  input  logic        scan_clk,

  input  logic        rx_valid,
  input  logic [15:0] rx_i,
  input  logic [15:0] rx_q,

  output logic        tone_valid,
  output logic [15:0] tone_i,
  output logic [15:0] tone_q,

  output logic        lrn_valid,
  output logic [15:0] lrn_i,
  output logic [15:0] lrn_q,
  input  logic        lrn_ready,

  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_pulses,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // clock roots
  logic dsp_core_clk;
  logic orx_core_clk;
  logic ahb_core_clk;

  occ u_occ_dsp (
    .fast_clk    (dsp_clk),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_pulses (scan_pulses[1:0]),
    .clk_out     (dsp_core_clk)
  );

  occ u_occ_orx (
    .fast_clk    (orx_clk),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_pulses (scan_pulses[3:2]),
    .clk_out     (orx_core_clk)
  );

  hclk_mux u_hclk_mux (
    .hclk      (hclk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (ahb_core_clk)
  );

  // domain resets
  logic dsp_rst;
  logic orx_rst;
  logic ahb_rst;

  reset_sync u_dsp_rst_sync (
    .clk         (dsp_core_clk),
    .rst_n_async (dsp_rst_n),
    .test_mode   (scan_mode),
    .rst_sync    (dsp_rst)
  );

  reset_sync u_orx_rst_sync (
    .clk         (orx_core_clk),
    .rst_n_async (orx_rst_n),
    .test_mode   (scan_mode),
    .rst_sync    (orx_rst)
  );

  // HRESETn is already released on an hclk edge, so it is used as it is
  assign ahb_rst = ~ahb_hresetn;

  // far copies for the crossing elements
  logic orx_rst_in_dsp;
  logic dsp_rst_in_orx;
  logic ahb_rst_in_dsp;
  logic ahb_rst_in_orx;
  logic dsp_rst_in_ahb;
  logic orx_rst_in_ahb;

  reset_sync u_orx_rst_in_dsp (
    .clk         (dsp_core_clk),
    .rst_n_async (orx_rst_n),
    .test_mode   (scan_mode),
    .rst_sync    (orx_rst_in_dsp)
  );

  reset_sync u_dsp_rst_in_orx (
    .clk         (orx_core_clk),
    .rst_n_async (dsp_rst_n),
    .test_mode   (scan_mode),
    .rst_sync    (dsp_rst_in_orx)
  );

  reset_sync u_ahb_rst_in_dsp (
    .clk         (dsp_core_clk),
    .rst_n_async (ahb_hresetn),
    .test_mode   (scan_mode),
    .rst_sync    (ahb_rst_in_dsp)
  );

  reset_sync u_ahb_rst_in_orx (
    .clk         (orx_core_clk),
    .rst_n_async (ahb_hresetn),
    .test_mode   (scan_mode),
    .rst_sync    (ahb_rst_in_orx)
  );

  reset_sync u_dsp_rst_in_ahb (
    .clk         (ahb_core_clk),
    .rst_n_async (dsp_rst_n),
    .test_mode   (scan_mode),
    .rst_sync    (dsp_rst_in_ahb)
  );

  reset_sync u_orx_rst_in_ahb (
    .clk         (ahb_core_clk),
    .rst_n_async (orx_rst_n),
    .test_mode   (scan_mode),
    .rst_sync    (orx_rst_in_ahb)
  );

  // AHB side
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
    .clk              (ahb_core_clk),
    .rst              (ahb_rst),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .irq              (irq),
    .dsp_req          (dsp_leg_req),
    .dsp_write        (dsp_leg_write),
    .dsp_addr         (dsp_leg_addr),
    .dsp_wdata        (dsp_leg_wdata),
    .dsp_done         (dsp_leg_done),
    .dsp_error        (dsp_leg_error),
    .dsp_rdata        (dsp_leg_rdata),
    .dsp_in_reset     (dsp_leg_in_reset),
    .dsp_irq          (dsp_leg_irq),
    .orx_req          (orx_leg_req),
    .orx_write        (orx_leg_write),
    .orx_addr         (orx_leg_addr),
    .orx_wdata        (orx_leg_wdata),
    .orx_done         (orx_leg_done),
    .orx_error        (orx_leg_error),
    .orx_rdata        (orx_leg_rdata),
    .orx_in_reset     (orx_leg_in_reset),
    .orx_irq          (orx_leg_irq),
    .scan_en        (scan_en)
  );

  // register bridge legs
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
    .near_clk       (ahb_core_clk),
    .near_rst       (ahb_rst),
    .near_far_rst   (dsp_rst_in_ahb),
    .near_req       (dsp_leg_req),
    .near_write     (dsp_leg_write),
    .near_addr      (dsp_leg_addr),
    .near_wdata     (dsp_leg_wdata),
    .near_done      (dsp_leg_done),
    .near_error     (dsp_leg_error),
    .near_rdata     (dsp_leg_rdata),
    .near_in_reset  (dsp_leg_in_reset),
    .near_irq       (dsp_leg_irq),
    .far_clk        (dsp_core_clk),
    .far_rst        (dsp_rst),
    .far_near_rst   (ahb_rst_in_dsp),
    .far_req        (dsp_bus_req),
    .far_write      (dsp_bus_write),
    .far_addr       (dsp_bus_addr),
    .far_wdata      (dsp_bus_wdata),
    .far_ack        (dsp_bus_ack),
    .far_rdata      (dsp_bus_rdata),
    .far_irq        (dsp_irq_level),
    .scan_en        (scan_en)
  );

  reg_bridge u_orx_bridge (
    .near_clk       (ahb_core_clk),
    .near_rst       (ahb_rst),
    .near_far_rst   (orx_rst_in_ahb),
    .near_req       (orx_leg_req),
    .near_write     (orx_leg_write),
    .near_addr      (orx_leg_addr),
    .near_wdata     (orx_leg_wdata),
    .near_done      (orx_leg_done),
    .near_error     (orx_leg_error),
    .near_rdata     (orx_leg_rdata),
    .near_in_reset  (orx_leg_in_reset),
    .near_irq       (orx_leg_irq),
    .far_clk        (orx_core_clk),
    .far_rst        (orx_rst),
    .far_near_rst   (ahb_rst_in_orx),
    .far_req        (orx_bus_req),
    .far_write      (orx_bus_write),
    .far_addr       (orx_bus_addr),
    .far_wdata      (orx_bus_wdata),
    .far_ack        (orx_bus_ack),
    .far_rdata      (orx_bus_rdata),
    .far_irq        (orx_irq_level),
    .scan_en        (scan_en)
  );

  // ORx domain
  logic        tone_enable;
  logic        rx_enable;
  logic [31:0] nco_freq0;
  logic [31:0] nco_phase0;
  logic [31:0] nco_freq1;
  logic [31:0] nco_phase1;
  logic [15:0] tone_amp0;
  logic [15:0] tone_amp1;
  logic        start_request;
  logic        start_pending;
  logic        window_active;
  logic        rx_drop;
  logic        tone_restart;

  orx_regs u_orx_regs (
    .clk           (orx_core_clk),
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
    .freq0         (nco_freq0),
    .phase0        (nco_phase0),
    .freq1         (nco_freq1),
    .phase1        (nco_phase1),
    .amp0          (tone_amp0),
    .amp1          (tone_amp1),
    .start_request (start_request),
    .start_pending (start_pending),
    .window_active (window_active),
    .rx_drop       (rx_drop),
    .scan_en        (scan_en)
  );

  tone_gen u_tone_gen (
    .clk         (orx_core_clk),
    .rst         (orx_rst),
    .tone_enable (tone_enable),
    .freq0       (nco_freq0),
    .phase0      (nco_phase0),
    .freq1       (nco_freq1),
    .phase1      (nco_phase1),
    .amp0        (tone_amp0),
    .amp1        (tone_amp1),
    .restart     (tone_restart),
    .tone_valid  (tone_valid),
    .tone_i      (tone_i),
    .tone_q      (tone_q),
    .scan_en        (scan_en)
  );

  logic        fifo_wr_rst;
  logic        fifo_push;
  logic [33:0] fifo_push_data;
  logic        fifo_full;

  assign fifo_wr_rst = orx_rst | dsp_rst_in_orx;

  rx_input u_rx_input (
    .clk           (orx_core_clk),
    .rst           (orx_rst),
    .fifo_rst      (fifo_wr_rst),
    .rx_valid      (rx_valid),
    .rx_i          (rx_i),
    .rx_q          (rx_q),
    .rx_enable     (rx_enable),
    .start_request (start_request),
    .fifo_full     (fifo_full),
    .fifo_push     (fifo_push),
    .fifo_data     (fifo_push_data),
    .restart       (tone_restart),
    .rx_drop       (rx_drop),
    .start_pending (start_pending),
    .window_active (window_active),
    .scan_en        (scan_en)
  );

  // sample FIFO
  logic        fifo_rd_rst;
  logic        fifo_pop;
  logic [33:0] fifo_pop_data;
  logic        fifo_empty;

  assign fifo_rd_rst = dsp_rst | orx_rst_in_dsp;

  sample_fifo u_sample_fifo (
    .wr_clk  (orx_core_clk),
    .wr_rst  (fifo_wr_rst),
    .wr_push (fifo_push),
    .wr_data (fifo_push_data),
    .wr_full (fifo_full),
    .rd_clk  (dsp_core_clk),
    .rd_rst  (fifo_rd_rst),
    .rd_pop  (fifo_pop),
    .rd_data (fifo_pop_data),
    .rd_empty(fifo_empty),
    .scan_en        (scan_en)
  );

  // DSP domain
  logic                  e0_valid;
  logic [15:0]           e0_i;
  logic [15:0]           e0_q;
  logic                  e0_mark;
  logic                  e0_loss;
  logic                  fold_phase;
  logic [BASIS*32-1:0]   coef_shadow;
  logic [BASIS*32-1:0]   coef_active;
  logic                  coef_commit;
  logic                  commit_pending;
  logic                  eq_drop;

  equalizer u_equalizer (
    .clk            (dsp_core_clk),
    .rst            (dsp_rst),
    .fifo_empty     (fifo_empty),
    .fifo_data      (fifo_pop_data),
    .fifo_pop       (fifo_pop),
    .fold_phase     (fold_phase),
    .e0_valid       (e0_valid),
    .e0_i           (e0_i),
    .e0_q           (e0_q),
    .e0_mark        (e0_mark),
    .e0_loss        (e0_loss),
    .coef_shadow    (coef_shadow),
    .coef_commit    (coef_commit),
    .commit_pending (commit_pending),
    .coef_active    (coef_active),
    .lrn_valid      (lrn_valid),
    .lrn_i          (lrn_i),
    .lrn_q          (lrn_q),
    .lrn_ready      (lrn_ready),
    .eq_drop        (eq_drop),
    .scan_en        (scan_en)
  );

  logic        cap_arm;
  logic        cap_abort;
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
    .clk            (dsp_core_clk),
    .rst            (dsp_rst),
    .e0_valid       (e0_valid),
    .e0_i           (e0_i),
    .e0_q           (e0_q),
    .e0_mark        (e0_mark),
    .e0_loss        (e0_loss),
    .fold_phase     (fold_phase),
    .arm            (cap_arm),
    .abort          (cap_abort),
    .orx_reset      (orx_rst_in_dsp),
    .acc_busy       (acc_busy),
    .arm_pending    (cap_arm_pending),
    .armed          (cap_armed),
    .capturing      (cap_capturing),
    .done           (cap_done),
    .error          (cap_error),
    .cause          (cap_cause),
    .sample_count   (cap_count),
    .done_event     (cap_done_event),
    .error_event    (cap_error_event),
    .acc_read       (acc_cap_read),
    .acc_addr       (acc_cap_addr),
    .acc_valid      (acc_cap_valid),
    .read_data      (cap_read_data),
    .bus_req        (cap_bus_req),
    .bus_write      (cap_bus_write),
    .bus_addr       (cap_bus_addr),
    .bus_wdata      (cap_bus_wdata),
    .bus_ack        (cap_bus_ack),
    .bus_rdata      (cap_bus_rdata),
    .scan_en        (scan_en)
  );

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

  assign acc_start = cap_done_event & acc_enable;

  basis_acc u_basis_acc (
    .clk            (dsp_core_clk),
    .rst            (dsp_rst),
    .start          (acc_start),
    .loop_delay     (loop_delay),
    .ref_freq0      (ref_freq0),
    .ref_phase0     (ref_phase0),
    .ref_freq1      (ref_freq1),
    .ref_phase1     (ref_phase1),
    .ref_amp0       (ref_amp0),
    .ref_amp1       (ref_amp1),
    .swap_request   (acc_swap),
    .clear_request  (acc_clear),
    .cap_read       (acc_cap_read),
    .cap_addr       (acc_cap_addr),
    .cap_valid      (acc_cap_valid),
    .cap_data       (cap_read_data),
    .bus_req        (acc_bus_req),
    .bus_addr       (acc_bus_addr),
    .bus_ack        (acc_bus_ack),
    .bus_rdata      (acc_bus_rdata),
    .busy           (acc_busy),
    .done_event     (acc_done_event),
    .active_buffer  (acc_active_buffer),
    .control_pending(acc_control_pending),
    .active_fresh   (acc_active_fresh),
    .acc_count      (acc_count),
    .scan_en        (scan_en)
  );

  dsp_regs u_dsp_regs (
    .clk             (dsp_core_clk),
    .rst             (dsp_rst),
    .bus_req         (dsp_bus_req),
    .bus_write       (dsp_bus_write),
    .bus_addr        (dsp_bus_addr),
    .bus_wdata       (dsp_bus_wdata),
    .bus_ack         (dsp_bus_ack),
    .bus_rdata       (dsp_bus_rdata),
    .irq_level       (dsp_irq_level),
    .acc_enable      (acc_enable),
    .cap_arm         (cap_arm),
    .cap_abort       (cap_abort),
    .cap_arm_pending (cap_arm_pending),
    .cap_armed       (cap_armed),
    .cap_capturing   (cap_capturing),
    .cap_done        (cap_done),
    .cap_error       (cap_error),
    .cap_cause       (cap_cause),
    .cap_count       (cap_count),
    .cap_done_event  (cap_done_event),
    .cap_error_event (cap_error_event),
    .loop_delay      (loop_delay),
    .ref_freq0       (ref_freq0),
    .ref_phase0      (ref_phase0),
    .ref_freq1       (ref_freq1),
    .ref_phase1      (ref_phase1),
    .ref_amp0        (ref_amp0),
    .ref_amp1        (ref_amp1),
    .acc_swap        (acc_swap),
    .acc_clear       (acc_clear),
    .acc_busy        (acc_busy),
    .acc_start       (acc_start),
    .acc_done_event  (acc_done_event),
    .acc_active_buffer(acc_active_buffer),
    .acc_control_pending(acc_control_pending),
    .acc_active_fresh(acc_active_fresh),
    .acc_count       (acc_count),
    .coef_shadow     (coef_shadow),
    .coef_commit     (coef_commit),
    .commit_pending  (commit_pending),
    .coef_active     (coef_active),
    .eq_drop         (eq_drop),
    .cap_bus_req     (cap_bus_req),
    .cap_bus_write   (cap_bus_write),
    .cap_bus_addr    (cap_bus_addr),
    .cap_bus_wdata   (cap_bus_wdata),
    .cap_bus_ack     (cap_bus_ack),
    .cap_bus_rdata   (cap_bus_rdata),
    .acc_bus_req     (acc_bus_req),
    .acc_bus_addr    (acc_bus_addr),
    .acc_bus_ack     (acc_bus_ack),
    .acc_bus_rdata   (acc_bus_rdata),
    .scan_en        (scan_en)
  );

  // scan chains are stitched in the layout flow
  assign scan_out = '0;

endmodule
