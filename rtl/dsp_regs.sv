// DSP register bank (0x0200 to 0x03FF) and the memory windows behind the DSP
// bridge leg. Registers answer one cycle after the request with registered
// read data, and writes take effect at the edge that ends the acknowledge
// cycle. Capture buffer and accumulation buffer accesses are passed on with
// the held bridge address and answered by those units.

module dsp_regs
  import orx_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic                bus_req,
  input  logic                bus_write,
  input  logic [15:0]         bus_addr,
  input  logic [31:0]         bus_wdata,
  output logic                bus_ack,
  output logic [31:0]         bus_rdata,
  output logic                irq_level,

  output logic                acc_enable,
  output logic                cap_arm,
  output logic                cap_abort,
  input  logic                cap_arm_pending,
  input  logic                cap_armed,
  input  logic                cap_capturing,
  input  logic                cap_done,
  input  logic                cap_error,
  input  logic [1:0]          cap_cause,
  input  logic [12:0]         cap_count,
  input  logic                cap_done_event,
  input  logic                cap_error_event,

  output logic [11:0]         loop_delay,
  output logic [31:0]         ref_freq0,
  output logic [31:0]         ref_phase0,
  output logic [31:0]         ref_freq1,
  output logic [31:0]         ref_phase1,
  output logic [15:0]         ref_amp0,
  output logic [15:0]         ref_amp1,

  output logic                acc_swap,
  output logic                acc_clear,
  input  logic                acc_busy,
  input  logic                acc_start,
  input  logic                acc_done_event,
  input  logic                acc_active_buffer,
  input  logic                acc_control_pending,
  input  logic                acc_active_fresh,
  input  logic [15:0]         acc_count,

  output logic [BASIS*32-1:0] coef_shadow,
  output logic                coef_commit,
  input  logic                commit_pending,
  input  logic [BASIS*32-1:0] coef_active,
  input  logic                eq_drop,

  output logic                cap_bus_req,
  output logic                cap_bus_write,
  output logic [11:0]         cap_bus_addr,
  output logic [31:0]         cap_bus_wdata,
  input  logic                cap_bus_ack,
  input  logic [31:0]         cap_bus_rdata,

  output logic                acc_bus_req,
  output logic [7:0]          acc_bus_addr,
  input  logic                acc_bus_ack,
  input  logic [31:0]         acc_bus_rdata,

  input  logic                scan_en
);

  // word offsets
  localparam logic [5:0] DSP_CTRL      = 6'h00;
  localparam logic [5:0] CAP_CTRL      = 6'h01;
  localparam logic [5:0] CAP_STATUS    = 6'h02;
  localparam logic [5:0] LOOP_DELAY    = 6'h03;
  localparam logic [5:0] REF_FREQ0     = 6'h04;
  localparam logic [5:0] REF_PHASE0    = 6'h05;
  localparam logic [5:0] REF_FREQ1     = 6'h06;
  localparam logic [5:0] REF_PHASE1    = 6'h07;
  localparam logic [5:0] REF_AMP       = 6'h08;
  localparam logic [5:0] ACC_CTRL      = 6'h09;
  localparam logic [5:0] ACC_COUNT     = 6'h0A;
  localparam logic [5:0] COEF_COMMIT   = 6'h0B;
  localparam logic [5:0] EQ_DROP_COUNT = 6'h0C;
  localparam logic [5:0] DSP_IRQ       = 6'h0D;
  localparam logic [5:0] DSP_IRQ_EN    = 6'h0E;
  localparam int         COEF_SHADOW   = 16;
  localparam int         COEF_ACTIVE   = 32;

  // windows
  logic       register_window;
  logic       capture_window;
  logic       accumulation_window;
  logic [5:0] word;

  assign register_window = bus_addr[15:14] == 2'b00;
  assign capture_window = bus_addr[15:14] == 2'b01;
  assign accumulation_window = bus_addr[15];
  assign word = bus_addr[7:2];

  assign cap_bus_req = bus_req & capture_window;
  assign cap_bus_write = bus_write;
  assign cap_bus_addr = bus_addr[13:2];
  assign cap_bus_wdata = bus_wdata;

  assign acc_bus_req = bus_req & accumulation_window;
  assign acc_bus_addr = bus_addr[9:2];

  // register acknowledge
  logic register_ack;
  logic write_strobe;

  always_ff @(posedge clk) begin
    if (rst) begin
      register_ack <= 1'b0;
    end else begin
      register_ack <= bus_req & register_window;
    end
  end

  assign write_strobe = register_ack & bus_write;
  assign bus_ack = register_ack | cap_bus_ack | acc_bus_ack;

  // control bits and pulses
  logic [3:0] irq_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_enable <= 1'b0;
      irq_enable <= 4'd0;
      cap_arm <= 1'b0;
      cap_abort <= 1'b0;
      acc_swap <= 1'b0;
      acc_clear <= 1'b0;
      coef_commit <= 1'b0;
    end else begin
      if (write_strobe & (word == DSP_CTRL)) begin
        acc_enable <= bus_wdata[0];
      end
      if (write_strobe & (word == DSP_IRQ_EN)) begin
        irq_enable <= bus_wdata[3:0];
      end
      cap_arm <= write_strobe & (word == CAP_CTRL) & bus_wdata[0];
      cap_abort <= write_strobe & (word == CAP_CTRL) & bus_wdata[1];
      acc_swap <= write_strobe & (word == ACC_CTRL) & bus_wdata[0];
      acc_clear <= write_strobe & (word == ACC_CTRL) & bus_wdata[1];
      coef_commit <= write_strobe & (word == COEF_COMMIT) & bus_wdata[0];
    end
  end

  // reference and delay words
  logic [5:0]  config_load;
  logic [5:0]  config_clk;
  logic [31:0] config_next;

  assign config_next = rst ? 32'd0 : bus_wdata;

  always_comb begin
    config_load[0] = rst | (write_strobe & (word == LOOP_DELAY));
    config_load[1] = rst | (write_strobe & (word == REF_FREQ0));
    config_load[2] = rst | (write_strobe & (word == REF_PHASE0));
    config_load[3] = rst | (write_strobe & (word == REF_FREQ1));
    config_load[4] = rst | (write_strobe & (word == REF_PHASE1));
    config_load[5] = rst | (write_strobe & (word == REF_AMP));
  end

  for (genvar index = 0; index < 6; index++) begin : gen_config_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (config_load[index]),
      .test_enable (scan_en),
      .gated_clk   (config_clk[index])
    );
  end

  always_ff @(posedge config_clk[0]) begin
    loop_delay <= config_next[11:0];
  end

  always_ff @(posedge config_clk[1]) begin
    ref_freq0 <= config_next;
  end

  always_ff @(posedge config_clk[2]) begin
    ref_phase0 <= config_next;
  end

  always_ff @(posedge config_clk[3]) begin
    ref_freq1 <= config_next;
  end

  always_ff @(posedge config_clk[4]) begin
    ref_phase1 <= config_next;
  end

  always_ff @(posedge config_clk[5]) begin
    ref_amp0 <= config_next[15:0];
    ref_amp1 <= config_next[31:16];
  end

  // shadow coefficients
  for (genvar index = 0; index < BASIS; index++) begin : gen_shadow
    localparam logic [31:0] RESET_VALUE = (index == 0) ? 32'h0000_4000 : 32'd0;

    logic shadow_load;
    logic shadow_clk;

    assign shadow_load = rst | (write_strobe & (word == 6'(COEF_SHADOW + index)));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (shadow_load),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      coef_shadow[index*32 +: 32] <= rst ? RESET_VALUE : bus_wdata;
    end
  end

  // drop counter and interrupts
  logic [31:0] drop_count;
  logic [3:0]  irq_status;
  logic [3:0]  irq_events;
  logic [3:0]  irq_clear;

  assign irq_events = {acc_done_event, cap_error_event, cap_done_event, eq_drop};
  assign irq_clear = (write_strobe & (word == DSP_IRQ)) ? bus_wdata[3:0] : 4'd0;

  // A drop in the cycle of a clearing write is counted after the clear, and
  // an event in the cycle of a write-1-to-clear keeps its bit set.
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_count <= 32'd0;
      irq_status <= 4'd0;
      irq_level <= 1'b0;
    end else begin
      if (write_strobe & (word == EQ_DROP_COUNT)) begin
        drop_count <= {31'd0, eq_drop};
      end else begin
        drop_count <= drop_count + {31'd0, eq_drop};
      end
      irq_status <= irq_events | (irq_status & ~irq_clear);
      irq_level <= |(irq_status & irq_enable);
    end
  end

  // register read data
  logic        read_clk;
  logic        read_load;
  logic [31:0] read_value;
  logic [31:0] register_rdata;

  // ACCUMULATING covers the cycle in which the accumulator takes its start
  // (the capture's done_event cycle, where DONE is already set), since its
  // busy register rises one edge later.
  logic accumulating;

  assign accumulating = acc_busy | acc_start;

  always_comb begin
    case (word)
      DSP_CTRL:      read_value = {31'd0, acc_enable};
      CAP_STATUS:    read_value = {11'd0, cap_count, cap_cause, cap_error, cap_done,
                                   accumulating, cap_capturing, cap_armed, cap_arm_pending};
      LOOP_DELAY:    read_value = {20'd0, loop_delay};
      REF_FREQ0:     read_value = ref_freq0;
      REF_PHASE0:    read_value = ref_phase0;
      REF_FREQ1:     read_value = ref_freq1;
      REF_PHASE1:    read_value = ref_phase1;
      REF_AMP:       read_value = {ref_amp1, ref_amp0};
      ACC_CTRL:      read_value = {29'd0, acc_active_fresh, acc_control_pending, acc_active_buffer};
      ACC_COUNT:     read_value = {16'd0, acc_count};
      COEF_COMMIT:   read_value = {31'd0, commit_pending};
      EQ_DROP_COUNT: read_value = drop_count;
      DSP_IRQ:       read_value = {28'd0, irq_status};
      DSP_IRQ_EN:    read_value = {28'd0, irq_enable};
      default:       read_value = 32'd0;
    endcase
    for (int index = 0; index < BASIS; index++) begin
      if (word == 6'(COEF_SHADOW + index)) begin
        read_value = coef_shadow[index*32 +: 32];
      end
      if (word == 6'(COEF_ACTIVE + index)) begin
        read_value = coef_active[index*32 +: 32];
      end
    end
  end

  assign read_load = bus_req & register_window & ~bus_write;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    register_rdata <= read_value;
  end

  // response data
  always_comb begin
    bus_rdata = ({32{register_window}} & register_rdata)
              | ({32{capture_window}} & cap_bus_rdata)
              | ({32{accumulation_window}} & acc_bus_rdata);
  end

endmodule
