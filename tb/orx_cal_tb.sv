// Self-checking top-level testbench of orx_cal, tests named by +test=NAME or +test=A,B

module orx_cal_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import orx_tb_pkg::*;

  // ports
  logic        dsp_clk = 1'b0;
  logic        dsp_rst_n = 1'b0;
  logic        orx_clk = 1'b0;
  logic        orx_rst_n = 1'b0;
  logic        hclk = 1'b0;
  logic        scan_clk = 1'b0;

  logic        rx_valid = 1'b0;
  logic [15:0] rx_i = '0;
  logic [15:0] rx_q = '0;

  logic        tone_valid;
  logic [15:0] tone_i;
  logic [15:0] tone_q;

  logic        lrn_valid;
  logic [15:0] lrn_i;
  logic [15:0] lrn_q;
  logic        lrn_ready = 1'b0;

  logic        ahb_hresetn = 1'b0;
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

  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_pulses = '0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // a second slave on the bus, for wait states seen in the address phase
  logic        other_data_phase = 1'b0;
  logic        other_ready = 1'b1;

  assign ahb_hready = other_data_phase ? other_ready : ahb_hreadyout;

  orx_cal dut (.*);

  // Inputs change a while after the clock edge, as they would through the
  // port budgets, so that no flop behind a clock gate sees them early.
  localparam real AHB_DRIVE_NS = 1.0;
  localparam real RX_DRIVE_NS = 0.5;
  localparam real READY_DRIVE_NS = 0.25;

  // run settings
  string test_name = "workload";
  int    seed = 1;
  real   dsp_period_ns = 1.0;
  real   orx_period_ns = 2.0345;
  real   hclk_period_ns = 4.0;
  real   scan_period_ns = 10.0;
  bit    scan_clock_on = 1'b1;
  int    taps = 3;

  // reporting
  int errors = 0;
  bit outputs_live = 1'b0;
  bit streams_live = 1'b1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("FAIL at %0.3f ns: %s", $realtime, message);
    else if (errors == 41)
      $display("further failures not shown");
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failed checks in test %s)", errors, test_name);
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // ORx side: rx driver with loopback, tone log and reset checks
  // ---------------------------------------------------------------------------

  localparam int RX_IDLE = 0;
  localparam int RX_RANDOM = 1;
  localparam int RX_LOOPBACK = 2;
  localparam int LOOPBACK_EDGES = 2;

  int     rx_mode = RX_IDLE;
  bit     rx_run = 1'b0;
  bit     rx_full_scale = 1'b0;
  int     rx_gap_at = -1;
  word_t  rx_sent[$];
  longint rx_sent_edge[$];
  longint orx_edge = 0;
  int     orx_reset_edges = 0;

  logic   loop_valid[LOOPBACK_EDGES] = '{default: 1'b0};
  word_t  loop_data[LOOPBACK_EDGES] = '{default: '0};

  bit     tone_log_on = 1'b0;
  longint tone_log_first = 0;
  bit     tone_log_valid[$];
  word_t  tone_log_data[$];

  function automatic word_t random_sample();
    logic [15:0] i;
    logic [15:0] q;
    int shift;
    i = 16'($urandom);
    q = 16'($urandom);
    if (!rx_full_scale) begin
      shift = $urandom_range(1, 3);
      i = 16'($signed(i) >>> shift);
      q = 16'($signed(q) >>> shift);
    end
    return {q, i};
  endfunction

  always @(posedge orx_clk) begin
    word_t sample;
    logic sample_valid;

    orx_edge++;
    if (!orx_rst_n)
      orx_reset_edges++;
    else
      orx_reset_edges = 0;

    if (outputs_live && streams_live) begin
      if (tone_valid !== 1'b1 && (tone_i !== 16'd0 || tone_q !== 16'd0))
        fail($sformatf("tone_i/tone_q %h/%h while tone_valid is %b", tone_i, tone_q, tone_valid));
      if (orx_reset_edges >= 5 && tone_valid !== 1'b0)
        fail("tone_valid high while orx_rst_n is held low");
    end

    if (tone_log_on) begin
      if (tone_log_valid.size() == 0)
        tone_log_first = orx_edge;
      tone_log_valid.push_back(tone_valid === 1'b1);
      tone_log_data.push_back({tone_q, tone_i});
    end

    // loopback line
    sample_valid = loop_valid[LOOPBACK_EDGES-1];
    sample = loop_data[LOOPBACK_EDGES-1];
    for (int stage = LOOPBACK_EDGES - 1; stage > 0; stage--) begin
      loop_valid[stage] = loop_valid[stage-1];
      loop_data[stage] = loop_data[stage-1];
    end
    loop_valid[0] = (tone_valid === 1'b1);
    loop_data[0] = {tone_q, tone_i};

    // next rx sample
    if (rx_mode == RX_RANDOM) begin
      sample_valid = 1'b1;
      sample = random_sample();
    end
    if (!rx_run || rx_mode == RX_IDLE)
      sample_valid = 1'b0;
    if (sample_valid && rx_gap_at == rx_sent.size()) begin
      sample_valid = 1'b0;
      rx_gap_at = -1;
    end

    if (sample_valid) begin
      rx_sent.push_back(sample);
      rx_sent_edge.push_back(orx_edge + 1);
      rx_valid <= #(RX_DRIVE_NS) 1'b1;
      rx_i <= #(RX_DRIVE_NS) sample[15:0];
      rx_q <= #(RX_DRIVE_NS) sample[31:16];
    end else begin
      rx_valid <= #(RX_DRIVE_NS) 1'b0;
      rx_i <= #(RX_DRIVE_NS) 16'($urandom);
      rx_q <= #(RX_DRIVE_NS) 16'($urandom);
    end
  end

  // ---------------------------------------------------------------------------
  // Learner side: ready driver, link checks and the reference follower
  // ---------------------------------------------------------------------------

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  int     ready_mode = READY_HIGH;
  int     ready_percent = 50;
  longint dsp_cycle = 0;
  int     dsp_reset_cycles = 0;
  logic   link_valid_before = 1'b0;
  logic   link_taken_before = 1'b0;
  word_t  link_data_before = '0;

  // follower state
  bit     follow_on = 1'b0;
  int     rx_window = 0;
  int     eq_window = 0;
  int     resync_window = 0;
  word_t  x_seq[$];
  int     next_candidate = 0;
  longint lrn_taken = 0;
  longint rx_skipped = 0;
  longint eq_skipped = 0;
  real    taken_time[$];
  word_t  coef_cur[MAX_BASIS];
  word_t  coef_new[MAX_BASIS];
  bit     commit_watch = 1'b0;
  bit     commit_switched = 1'b0;
  bit     commit_written = 1'b0;
  int     outputs_after_commit = 0;
  int     old_outputs_after_commit = 0;

  // x(n - m) over x_seq followed by rx_sent[next_candidate .. next_candidate + last]
  function automatic word_t follower_x(int last, int m);
    int position;
    int index;
    position = last - m;
    if (position >= 0)
      return rx_sent[next_candidate + position];
    index = x_seq.size() + position;
    if (index < 0)
      return '0;
    return x_seq[index];
  endfunction

  // predicted output when the candidate at `last` is the delivered sample;
  // with `keep_between` the candidates before it entered the equalizer too
  function automatic word_t follower_predict(int last, bit keep_between, word_t coef[MAX_BASIS]);
    word_t history[MAX_BASIS];
    for (int m = 0; m < MAX_BASIS; m++) begin
      if (m >= taps)
        history[m] = '0;
      else if (keep_between || m == 0)
        history[m] = follower_x(last, m);
      else
        history[m] = follower_x(-1, m - 1);
    end
    return equalize(history, coef, taps);
  endfunction

  function automatic bit follower_try(word_t value, int last, bit keep_between);
    word_t expect_old;
    word_t expect_new;
    bit old_fits;
    bit new_fits;
    expect_old = follower_predict(last, keep_between, coef_cur);
    old_fits = (value == expect_old) && !(commit_watch && commit_switched);
    new_fits = 1'b0;
    if (commit_watch) begin
      expect_new = follower_predict(last, keep_between, coef_new);
      new_fits = (value == expect_new);
    end
    if (!old_fits && !new_fits)
      return 1'b0;

    if (commit_watch) begin
      if (commit_written)
        outputs_after_commit++;
      if (new_fits && !old_fits)
        commit_switched = 1'b1;
      if (!commit_switched && commit_written)
        old_outputs_after_commit++;
    end

    if (keep_between) begin
      for (int position = 0; position <= last; position++)
        x_seq.push_back(rx_sent[next_candidate + position]);
      eq_skipped += last;
    end else begin
      x_seq.push_back(rx_sent[next_candidate + last]);
      rx_skipped += last;
    end
    next_candidate += last + 1;
    return 1'b1;
  endfunction

  function automatic void follower_take(word_t value);
    int window;
    int available;
    bit found;
    window = (resync_window > rx_window) ? resync_window : rx_window;
    available = rx_sent.size() - next_candidate;
    found = 1'b0;
    for (int last = 0; last < available && !found; last++) begin
      if (last <= window && follower_try(value, last, 1'b0))
        found = 1'b1;
      else if (last > 0 && last <= eq_window && follower_try(value, last, 1'b1))
        found = 1'b1;
      if (last > window && last > eq_window)
        break;
    end
    resync_window = 0;
    if (!found) begin
      if (available > 0) begin
        fail($sformatf("learner sample %0d is %h, reference %h (sample %0d from the FIFO)",
                       lrn_taken, value, follower_predict(0, 1'b0, coef_cur), x_seq.size()));
        x_seq.push_back(rx_sent[next_candidate]);
        next_candidate++;
      end else begin
        fail($sformatf("learner sample %0d (%h) has no rx sample behind it", lrn_taken, value));
      end
    end
  endfunction

  always @(posedge dsp_clk) begin
    word_t data;
    dsp_cycle++;
    if (!dsp_rst_n)
      dsp_reset_cycles++;
    else
      dsp_reset_cycles = 0;
    data = {lrn_q, lrn_i};

    if (outputs_live && streams_live) begin
      if (dsp_reset_cycles >= 5 && lrn_valid !== 1'b0)
        fail("lrn_valid high while dsp_rst_n is held low");
      if (dsp_rst_n && link_valid_before && !link_taken_before) begin
        if (lrn_valid !== 1'b1)
          fail("lrn_valid fell before the sample was taken");
        else if (data !== link_data_before)
          fail($sformatf("lrn data changed from %h to %h before it was taken", link_data_before,
                         data));
      end
      if (lrn_valid === 1'b1 && lrn_ready) begin
        if (follow_on)
          follower_take(data);
        lrn_taken++;
        taken_time.push_back($realtime);
      end
    end

    link_valid_before = (lrn_valid === 1'b1);
    link_taken_before = (lrn_valid === 1'b1) && lrn_ready;
    link_data_before = data;

    case (ready_mode)
      READY_HIGH:   lrn_ready <= #(READY_DRIVE_NS) 1'b1;
      READY_LOW:    lrn_ready <= #(READY_DRIVE_NS) 1'b0;
      default:      lrn_ready <= #(READY_DRIVE_NS) ($urandom_range(0, 99) < ready_percent);
    endcase
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite master and protocol monitor
  // ---------------------------------------------------------------------------

  typedef struct {
    bit          sel;
    logic [1:0]  trans;
    bit          write;
    logic [15:0] addr;
    logic [2:0]  size;
    word_t       wdata;
    int          other_waits;
  } beat_t;

  typedef struct {
    word_t   rdata;
    bit      error;
    int      waits;
    bit      lost;
    realtime ended;
  } reply_t;

  localparam int AHB_TIMEOUT_CYCLES = 400;
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  // The master and the monitor run on the clock of the AHB domain: hclk in
  // func and scan_clk in the test modes.
  logic    bus_clk = 1'b0;
  bit      bus_on_scan = 1'b0;
  realtime bus_rise_time = 0.0;

  function automatic beat_t make_beat(bit write, logic [15:0] addr, word_t wdata = '0,
                                      logic [2:0] size = 3'd2, logic [1:0] trans = NONSEQ,
                                      bit sel = 1'b1, int other_waits = 0);
    beat_t b;
    b.sel = sel;
    b.trans = trans;
    b.write = write;
    b.addr = addr;
    b.size = size;
    b.wdata = wdata;
    b.other_waits = other_waits;
    return b;
  endfunction

  task automatic drive_address(beat_t beats[$], int index);
    if (index < beats.size()) begin
      ahb_hsel = beats[index].sel;
      ahb_htrans = beats[index].trans;
      ahb_hwrite = beats[index].write;
      ahb_haddr = beats[index].addr;
      ahb_hsize = beats[index].size;
    end else begin
      ahb_hsel = 1'b0;
      ahb_htrans = IDLE;
      ahb_hwrite = 1'b0;
      ahb_haddr = 16'($urandom);
      ahb_hsize = 3'd2;
    end
  endtask

  // One master process runs every sequence, so that the tasks below stay small
  // where they are inlined.
  beat_t  request_beats[$];
  reply_t request_replies[$];
  bit     request_pending = 1'b0;

  task automatic ahb_run(input beat_t beats[$], output reply_t replies[$]);
    request_beats = beats;
    request_pending = 1'b1;
    wait (!request_pending);
    replies = request_replies;
  endtask

  always begin : master
    wait (request_pending);
    master_sequence(request_beats, request_replies);
    request_pending = 1'b0;
  end

  // Runs the beats as a pipelined sequence. A reset of the AHB domain ends the
  // sequence, and the beats that did not complete stay marked as lost.
  task automatic master_sequence(input beat_t beats[$], output reply_t replies[$]);
    int next;
    int data;
    int waits;
    int other_left;
    int cycles;
    bit in_reset;
    bit ready;
    bit response;
    word_t read_data;
    realtime edge_time;
    reply_t empty;

    empty.rdata = '0;
    empty.error = 1'b0;
    empty.waits = 0;
    empty.lost = 1'b1;
    empty.ended = 0.0;
    replies = {};
    foreach (beats[index])
      replies.push_back(empty);
    while (ahb_hresetn !== 1'b1)
      @(posedge bus_clk);
    if ($realtime - bus_rise_time < AHB_DRIVE_NS)
      #(AHB_DRIVE_NS - ($realtime - bus_rise_time));

    next = 0;
    data = -1;
    waits = 0;
    other_left = 0;
    cycles = 0;
    drive_address(beats, next);
    forever begin
      @(posedge bus_clk);
      cycles++;
      edge_time = $realtime;
      in_reset = (ahb_hresetn !== 1'b1);
      ready = ahb_hready;
      response = ahb_hresp;
      read_data = ahb_hrdata;
      #(AHB_DRIVE_NS);
      if (in_reset) begin
        drive_address(beats, beats.size());
        other_data_phase = 1'b0;
        other_ready = 1'b1;
        return;
      end

      // data phase
      if (data >= 0) begin
        if (ready) begin
          replies[data].rdata = read_data;
          replies[data].error = response;
          replies[data].waits = waits;
          replies[data].lost = 1'b0;
          replies[data].ended = edge_time;
          data = -1;
        end else begin
          waits++;
        end
      end

      // address phase
      if (ready) begin
        if (next < beats.size()) begin
          data = next;
          waits = 0;
          ahb_hwdata = beats[next].write ? beats[next].wdata : $urandom;
          if (!beats[next].sel && beats[next].trans[1]) begin
            other_data_phase = 1'b1;
            other_ready = (beats[next].other_waits == 0);
            other_left = beats[next].other_waits;
          end else begin
            other_data_phase = 1'b0;
            other_ready = 1'b1;
          end
          next++;
        end else begin
          other_data_phase = 1'b0;
          other_ready = 1'b1;
        end
        drive_address(beats, next);
      end else if (other_data_phase) begin
        other_left--;
        if (other_left <= 0)
          other_ready = 1'b1;
      end

      if (data < 0 && next >= beats.size())
        break;
      if (cycles > AHB_TIMEOUT_CYCLES) begin
        fail($sformatf("AHB transfer to %h not answered within %0d AHB clock cycles",
                       beats[data < 0 ? 0 : data].addr, AHB_TIMEOUT_CYCLES));
        drive_address(beats, beats.size());
        other_data_phase = 1'b0;
        other_ready = 1'b1;
        return;
      end
    end
  endtask

  // Register accesses go through one server process as well. The tasks that
  // tests call only post a request and wait for it.
  localparam int OP_ACCESS = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_CHECK = 3;
  localparam int OP_POLL = 4;
  localparam int OP_ERROR = 5;

  int          op_kind = OP_ACCESS;
  bit          op_write = 1'b0;
  logic [15:0] op_addr = '0;
  logic [2:0]  op_size = 3'd2;
  word_t       op_data = '0;
  word_t       op_mask = '0;
  word_t       op_expected = '0;
  int          op_tries = 0;
  int          op_spacing = 0;
  string       op_name = "";
  bit          op_pending = 1'b0;
  reply_t      op_reply;
  word_t       op_result = '0;

  task automatic register_op(int kind, bit write, logic [15:0] addr, logic [2:0] size, word_t data,
                             word_t mask, word_t expected, int tries, int spacing, string name);
    op_kind = kind;
    op_write = write;
    op_addr = addr;
    op_size = size;
    op_data = data;
    op_mask = mask;
    op_expected = expected;
    op_tries = tries;
    op_spacing = spacing;
    op_name = name;
    op_pending = 1'b1;
    wait (!op_pending);
  endtask

  task automatic ahb_single(bit write, logic [15:0] addr, word_t wdata, logic [2:0] size,
                            output reply_t reply);
    register_op(OP_ACCESS, write, addr, size, wdata, '0, '0, 0, 0, "");
    reply = op_reply;
  endtask

  task automatic reg_write(logic [15:0] addr, word_t data);
    register_op(OP_WRITE, 1'b1, addr, 3'd2, data, '0, '0, 0, 0, "");
  endtask

  task automatic reg_read(logic [15:0] addr, output word_t data);
    register_op(OP_READ, 1'b0, addr, 3'd2, '0, '0, '0, 0, 0, "");
    data = op_result;
  endtask

  task automatic reg_check(logic [15:0] addr, word_t mask, word_t expected, string name);
    register_op(OP_CHECK, 1'b0, addr, 3'd2, '0, mask, expected, 0, 0, name);
  endtask

  // Polls until (value & mask) == expected, every `spacing` hclk cycles.
  task automatic reg_poll(logic [15:0] addr, word_t mask, word_t expected, int tries, int spacing,
                          string what, output word_t data);
    register_op(OP_POLL, 1'b0, addr, 3'd2, '0, mask, expected, tries, spacing, what);
    data = op_result;
  endtask

  task automatic expect_error(bit write, logic [15:0] addr, logic [2:0] size, string what);
    register_op(OP_ERROR, write, addr, size, $urandom, '0, '0, 0, 0, what);
  endtask

  task automatic serve_single(bit write, logic [15:0] addr, word_t wdata, logic [2:0] size,
                              output reply_t reply);
    beat_t beats[$];
    reply_t replies[$];
    beats.push_back(make_beat(write, addr, wdata, size));
    ahb_run(beats, replies);
    reply = replies[0];
  endtask

  always begin : register_server
    reply_t reply;
    wait (op_pending);
    case (op_kind)
      OP_ACCESS: begin
        serve_single(op_write, op_addr, op_data, op_size, reply);
        op_reply = reply;
      end
      OP_ERROR: begin
        serve_single(op_write, op_addr, op_data, op_size, reply);
        if (reply.lost)
          fail($sformatf("%s: no response", op_name));
        else if (!reply.error)
          fail($sformatf("%s: OKAY where ERROR is expected", op_name));
        else if (reply.waits != 1)
          fail($sformatf("%s: ERROR after %0d wait states, expected the two-cycle response",
                         op_name, reply.waits));
      end
      OP_POLL: begin
        for (int attempt = 0; attempt < op_tries; attempt++) begin
          serve_single(1'b0, op_addr, '0, 3'd2, reply);
          if (reply.lost || reply.error)
            fail($sformatf("read of %h: %s", op_addr,
                           reply.lost ? "no response" : "ERROR response"));
          if ((reply.rdata & op_mask) == op_expected)
            break;
          if (attempt == op_tries - 1)
            fail($sformatf("timed out waiting for %s (%h reads %h)", op_name, op_addr,
                           reply.rdata));
          else
            repeat (op_spacing) @(posedge bus_clk);
        end
        op_result = reply.rdata;
      end
      default: begin
        serve_single(op_write, op_addr, op_data, 3'd2, reply);
        op_result = reply.rdata;
        if (reply.lost || reply.error)
          fail($sformatf("%s of %h: %s", op_write ? "write" : "read", op_addr,
                         reply.lost ? "no response" : "ERROR response"));
        else if (op_kind == OP_CHECK && (reply.rdata & op_mask) !== (op_expected & op_mask))
          fail($sformatf("%s (%h) reads %h, expected %h under mask %h", op_name, op_addr,
                         reply.rdata, op_expected, op_mask));
      end
    endcase
    op_pending = 1'b0;
  end

  // protocol monitor
  logic monitor_data_phase = 1'b0;
  logic monitor_write = 1'b0;
  logic monitor_error_first = 1'b0;

  always @(posedge bus_clk) begin
    if (ahb_hresetn !== 1'b1) begin
      monitor_data_phase <= 1'b0;
      monitor_error_first <= 1'b0;
    end else if (outputs_live) begin
      if (!monitor_data_phase && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail($sformatf("AHB: hreadyout %b, hresp %b with no transfer in its data phase",
                       ahb_hreadyout, ahb_hresp));
      if (ahb_hrdata !== 32'd0
          && !(monitor_data_phase && !monitor_write && ahb_hreadyout === 1'b1
               && ahb_hresp === 1'b0))
        fail($sformatf("AHB: hrdata %h outside the last cycle of an OKAY read", ahb_hrdata));
      if (monitor_error_first && !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1))
        fail("AHB: ERROR response without its second cycle");
      if (!monitor_error_first && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1)
        fail("AHB: ERROR response without its first cycle");
      monitor_error_first <= (ahb_hresp === 1'b1) && (ahb_hreadyout === 1'b0);
      if (ahb_hready) begin
        monitor_data_phase <= ahb_hsel && ahb_htrans[1];
        monitor_write <= ahb_hwrite;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reference state
  // ---------------------------------------------------------------------------

  tone_cfg_t tone_cfg;
  tone_cfg_t ref_cfg;
  longint model_sum_re[2][64];
  longint model_sum_im[2][64];
  bit     model_fresh[2];
  int     model_active = 0;
  int     model_count = 0;

  function automatic void coef_unity(output word_t set[MAX_BASIS]);
    for (int j = 0; j < MAX_BASIS; j++)
      set[j] = '0;
    set[0] = UNITY;
  endfunction

  function automatic logic [15:0] small_value(int limit);
    return 16'($urandom_range(0, 2 * limit) - limit);
  endfunction

  // moderate coefficients keep outputs out of saturation
  function automatic void coef_moderate(output word_t set[MAX_BASIS]);
    for (int j = 0; j < MAX_BASIS; j++) begin
      if (j >= 2 * taps)
        set[j] = '0;
      else
        set[j] = {small_value(1500), small_value(1500)};
    end
    set[0][15:0] = set[0][15:0] + 16'h4000;
  endfunction

  function automatic void coef_full(output word_t set[MAX_BASIS]);
    for (int j = 0; j < MAX_BASIS; j++)
      set[j] = (j < 2 * taps) ? word_t'($urandom) : '0;
  endfunction

  function automatic tone_cfg_t random_tones(logic [15:0] amp0, logic [15:0] amp1);
    tone_cfg_t cfg;
    cfg.freq0 = 32'($urandom_range(20_000_000, 400_000_000));
    cfg.freq1 = -32'($urandom_range(20_000_000, 400_000_000));
    cfg.phase0 = $urandom;
    cfg.phase1 = $urandom;
    cfg.amp0 = amp0;
    cfg.amp1 = amp1;
    return cfg;
  endfunction

  function automatic void model_reset();
    model_fresh[0] = 1'b1;
    model_fresh[1] = 1'b1;
    model_active = 0;
    model_count = 0;
  endfunction

  // sums of one capture into work_re/work_im, for a given number of taps
  word_t  work_capture[CAPTURE_SAMPLES];
  longint work_re[64];
  longint work_im[64];

  function automatic void accumulate_work(int delay, tone_cfg_t cfg, int work_taps, bit fresh);
    word_t history[MAX_BASIS];
    word_t bases[MAX_BASIS];
    word_t reference;
    int basis;
    int entry;
    basis = 2 * work_taps;
    if (delay + work_taps - 1 > CAPTURE_SAMPLES - 1)
      return;
    if (fresh) begin
      for (int k = 0; k < 64; k++) begin
        work_re[k] = 0;
        work_im[k] = 0;
      end
    end
    for (int n = delay + work_taps - 1; n < CAPTURE_SAMPLES; n++) begin
      for (int m = 0; m < MAX_BASIS; m++)
        history[m] = (m < work_taps) ? work_capture[n - m] : '0;
      for (int j = 0; j < basis; j++)
        bases[j] = basis_value(history, j, work_taps);
      reference = tone_sample(cfg, n - delay);
      entry = 0;
      for (int a = 0; a < basis; a++) begin
        for (int b = a; b < basis; b++) begin
          work_re[entry] += conj_mul_re(bases[a], bases[b]);
          work_im[entry] += conj_mul_im(bases[a], bases[b]);
          entry++;
        end
      end
      for (int a = 0; a < basis; a++) begin
        work_re[entry] += conj_mul_re(bases[a], reference);
        work_im[entry] += conj_mul_im(bases[a], reference);
        entry++;
      end
    end
  endfunction

  // A capture that processes no sample changes no sum and leaves a fresh
  // buffer fresh.
  function automatic void model_accumulate(int mark, int delay, tone_cfg_t cfg);
    int buffer;
    buffer = model_active;
    model_count++;
    if (delay + taps - 1 > CAPTURE_SAMPLES - 1)
      return;
    for (int n = 0; n < CAPTURE_SAMPLES; n++)
      work_capture[n] = rx_sent[mark + n];
    for (int k = 0; k < 64; k++) begin
      work_re[k] = model_sum_re[buffer][k];
      work_im[k] = model_sum_im[buffer][k];
    end
    accumulate_work(delay, cfg, taps, model_fresh[buffer]);
    for (int k = 0; k < 64; k++) begin
      model_sum_re[buffer][k] = work_re[k];
      model_sum_im[buffer][k] = work_im[k];
    end
    model_fresh[buffer] = 1'b0;
  endfunction

  // The reference functions must reproduce the committed model vectors.
  logic [63:0] vectors[0:16383];

  function automatic tone_cfg_t vector_tones(int position);
    tone_cfg_t cfg;
    cfg.freq0 = vectors[position][31:0];
    cfg.phase0 = vectors[position + 1][31:0];
    cfg.freq1 = vectors[position + 2][31:0];
    cfg.phase1 = vectors[position + 3][31:0];
    cfg.amp0 = vectors[position + 4][15:0];
    cfg.amp1 = vectors[position + 4][31:16];
    return cfg;
  endfunction

  task automatic check_vectors();
    int sets;
    int count;
    int position;
    int mismatches;
    int vector_taps;
    int sums;
    int tone_tests;
    tone_cfg_t cfg;
    word_t coef[MAX_BASIS];
    word_t history[MAX_BASIS];
    string files[2];

    // tones
    for (int index = 0; index < 16384; index++)
      vectors[index] = 'x;
    $readmemh("tests/cases/tone_ref.hex", vectors);
    sets = int'(vectors[0]);
    count = int'(vectors[1]);
    position = 2;
    mismatches = 0;
    if (sets < 1 || count < 1 || $isunknown(vectors[2 + sets * (count + 5) - 1]))
      fail("tests/cases/tone_ref.hex is missing or short");
    else begin
      for (int set = 0; set < sets; set++) begin
        cfg = vector_tones(position);
        position += 5;
        for (int n = 0; n < count; n++)
          if (tone_sample(cfg, n) != vectors[position + n][31:0])
            mismatches++;
        position += count;
      end
      if (mismatches != 0)
        fail($sformatf("reference tones differ from tone_ref.hex in %0d samples", mismatches));
    end

    // equalizer
    for (int index = 0; index < 16384; index++)
      vectors[index] = 'x;
    $readmemh("tests/cases/eq_ref.hex", vectors);
    vector_taps = int'(vectors[0]);
    count = int'(vectors[1]);
    mismatches = 0;
    if (vector_taps < 2 || vector_taps > 4 || $isunknown(vectors[2 + 2 * vector_taps + count - 1]))
      fail("tests/cases/eq_ref.hex is missing or short");
    else begin
      for (int j = 0; j < MAX_BASIS; j++)
        coef[j] = (j < 2 * vector_taps) ? vectors[2 + j][31:0] : '0;
      for (int m = 0; m < MAX_BASIS; m++)
        history[m] = '0;
      position = 2 + 2 * vector_taps;
      for (int n = 0; n < count; n++) begin
        for (int m = MAX_BASIS - 1; m > 0; m--)
          history[m] = history[m - 1];
        history[0] = vectors[position + n][63:32];
        if (equalize(history, coef, vector_taps) != vectors[position + n][31:0])
          mismatches++;
      end
      if (mismatches != 0)
        fail($sformatf("reference equalizer differs from eq_ref.hex in %0d outputs", mismatches));
    end

    // accumulator, one buffer over every tone test of a file
    files = '{"tests/cases/acc_short.hex", "tests/cases/acc_ref.hex"};
    foreach (files[file]) begin
      for (int index = 0; index < 16384; index++)
        vectors[index] = 'x;
      $readmemh(files[file], vectors);
      vector_taps = int'(vectors[0]);
      sums = int'(vectors[1]);
      tone_tests = int'(vectors[2]);
      position = 3;
      mismatches = 0;
      if (vector_taps < 2 || vector_taps > 4 || sums != sum_count(vector_taps) || tone_tests < 1
          || $isunknown(vectors[3 + tone_tests * (6 + CAPTURE_SAMPLES + 2 * sums) - 1])) begin
        fail($sformatf("%s is missing or short", files[file]));
        continue;
      end
      for (int test = 0; test < tone_tests; test++) begin
        cfg = vector_tones(position + 1);
        for (int n = 0; n < CAPTURE_SAMPLES; n++)
          work_capture[n] = vectors[position + 6 + n][31:0];
        accumulate_work(int'(vectors[position]), cfg, vector_taps, test == 0);
        position += 6 + CAPTURE_SAMPLES;
        for (int k = 0; k < sums; k++)
          if (work_re[k] != longint'(vectors[position + 2 * k])
              || work_im[k] != longint'(vectors[position + 2 * k + 1]))
            mismatches++;
        position += 2 * sums;
      end
      if (mismatches != 0)
        fail($sformatf("reference sums differ from %s in %0d places", files[file], mismatches));
    end
    if (errors == 0)
      note("reference functions reproduce the tone, equalizer and accumulator vectors");
  endtask

  function automatic void model_swap();
    model_active ^= 1;
    model_fresh[model_active] = 1'b1;
    model_count = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Common sequences
  // ---------------------------------------------------------------------------

  task automatic wait_bus(int cycles);
    repeat (cycles) @(posedge bus_clk);
  endtask

  task automatic wait_taken(longint count, string what);
    longint limit;
    limit = dsp_cycle + 40 * (count - lrn_taken) + 2000;
    while (lrn_taken < count) begin
      @(posedge dsp_clk);
      if (dsp_cycle > limit) begin
        fail($sformatf("%s: %0d of %0d learner samples arrived", what, lrn_taken, count));
        return;
      end
    end
  endtask

  task automatic wait_sent(int count);
    while (rx_sent.size() < count)
      @(posedge orx_clk);
  endtask

  task automatic legs_ready(string when);
    word_t status;
    reg_poll(HW_STATUS, 32'h3, 32'h0, 40, 1, $sformatf("both bridge legs out of reset %s", when),
             status);
  endtask

  task automatic bring_up();
    word_t id;
    model_reset();
    coef_unity(coef_cur);
    dsp_rst_n = 1'b0;
    orx_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    wait_bus(8);
    #($urandom_range(0, 3000) * 0.001);
    dsp_rst_n = 1'b1;
    #($urandom_range(0, 3000) * 0.001);
    orx_rst_n = 1'b1;
    @(posedge bus_clk);
    #(AHB_DRIVE_NS);
    ahb_hresetn = 1'b1;
    @(posedge bus_clk);
    outputs_live = 1'b1;
    legs_ready("after power-on reset");
    reg_read(ID, id);
    if (id[31:8] !== 24'h4F5258 || id[7:0] < 2 || id[7:0] > 4)
      fail($sformatf("ID reads %h", id));
    else
      taps = int'(id[7:0]);
  endtask

  task automatic write_coefficients(word_t set[MAX_BASIS]);
    for (int j = 0; j < 2 * taps; j++)
      reg_write(COEF_SHADOW + 16'(4 * j), set[j]);
  endtask

  task automatic write_tones(tone_cfg_t cfg);
    reg_write(FREQ0, cfg.freq0);
    reg_write(PHASE0, cfg.phase0);
    reg_write(FREQ1, cfg.freq1);
    reg_write(PHASE1, cfg.phase1);
    reg_write(AMP, {cfg.amp1, cfg.amp0});
    tone_cfg = cfg;
  endtask

  task automatic write_reference(tone_cfg_t cfg);
    reg_write(REF_FREQ0, cfg.freq0);
    reg_write(REF_PHASE0, cfg.phase0);
    reg_write(REF_FREQ1, cfg.freq1);
    reg_write(REF_PHASE1, cfg.phase1);
    reg_write(REF_AMP, {cfg.amp1, cfg.amp0});
    ref_cfg = cfg;
  endtask

  // rx stream from the next driven sample on, checked against the reference
  task automatic start_traffic(int mode, int window);
    rx_mode = mode;
    x_seq.delete();
    next_candidate = rx_sent.size();
    rx_window = window;
    eq_window = 0;
    follow_on = 1'b1;
    rx_run = 1'b1;
  endtask

  // stop the rx stream and let the learner drain the pipeline
  task automatic drain();
    rx_run = 1'b0;
    ready_mode = READY_HIGH;
    wait_drained();
  endtask

  task automatic check_delivered_all(string when);
    if (next_candidate != rx_sent.size())
      fail($sformatf("%s: %0d rx samples sent but the learner stream ends at sample %0d", when,
                     rx_sent.size(), next_candidate));
  endtask

  task automatic capture_arm();
    word_t status;
    reg_write(CAP_CTRL, 32'h1);
    reg_poll(CAP_STATUS, 32'h1 << CAP_ARMED, 32'h1 << CAP_ARMED, 40, 2, "ARMED", status);
  endtask

  // The rx stream is paused while the start is made pending, so the marked
  // sample is the first one driven afterwards.
  // rx stream held, start pending
  task automatic start_pending();
    word_t status;
    rx_run = 1'b0;
    repeat (4) @(posedge orx_clk);
    reg_write(CAP_START, 32'h1);
    reg_poll(ORX_STATUS, 32'h1, 32'h1, 20, 1, "start pending", status);
  endtask

  task automatic capture_start_aligned(output int mark);
    start_pending();
    mark = rx_sent.size();
    rx_run = 1'b1;
  endtask

  task automatic capture_wait_end(output word_t status);
    for (int attempt = 0; attempt < 200; attempt++) begin
      reg_read(CAP_STATUS, status);
      if (status[CAP_DONE] || status[CAP_ERROR])
        return;
      wait_bus(40);
    end
    fail($sformatf("capture did not end (CAP_STATUS %h)", status));
  endtask

  task automatic accumulation_wait(int cycles_limit);
    word_t data;
    int spacing;
    spacing = 50;
    for (int waited = 0; waited < cycles_limit + 4000; waited += spacing * 4) begin
      reg_read(DSP_IRQ, data);
      if (data[IRQ_ACC_DONE]) begin
        reg_write(DSP_IRQ, 32'h1 << IRQ_ACC_DONE);
        reg_check(CAP_STATUS, 32'h1 << CAP_ACCUMULATING, 32'h0,
                  "CAP_STATUS.ACCUMULATING at ACC_DONE");
        return;
      end
      wait_bus(spacing);
    end
    fail("accumulation did not signal ACC_DONE");
  endtask

  function automatic int accumulation_cycles(int delay);
    int samples;
    samples = CAPTURE_SAMPLES - (delay + taps - 1);
    return (samples > 0) ? samples * sum_count(taps) : 0;
  endfunction

  // full capture with accumulation, checked against the reference model
  task automatic capture_and_accumulate(int delay, string what, output int mark);
    word_t status;
    reg_write(DSP_IRQ, 32'hF);
    capture_arm();
    capture_start_aligned(mark);
    capture_wait_end(status);
    if (!status[CAP_DONE] || status[CAP_ERROR] || status[20:8] != 13'd4096)
      fail($sformatf("%s: capture ended with CAP_STATUS %h", what, status));
    accumulation_wait(accumulation_cycles(delay));
    model_accumulate(mark, delay, ref_cfg);
    reg_check(ACC_COUNT, 32'hFFFF, model_count, $sformatf("ACC_COUNT after %s", what));
  endtask

  // Capture buffer contents as the bench expects them, filled in by the first
  // full capture of a test and kept up to date by the captures after it.
  word_t cap_image[CAPTURE_SAMPLES];

  function automatic void image_capture(int mark, int count);
    for (int position = 0; position < count; position++)
      cap_image[position] = rx_sent[mark + position];
  endfunction

  // A capture that stops after `count` samples holds them in words 0 to
  // count - 1 and leaves the words from count on as they were.
  task automatic check_capture_stop(int mark, int count, string what);
    word_t data;
    word_t expected;
    for (int position = count - 1; position <= count + 1; position++) begin
      if (position < 0 || position >= CAPTURE_SAMPLES)
        continue;
      expected = (position < count) ? rx_sent[mark + position] : cap_image[position];
      reg_read(CAP_BASE + 16'(4 * position), data);
      if (data !== expected)
        fail($sformatf("%s: capture word %0d reads %h, expected %h (%0d samples written)", what,
                       position, data, expected, count));
    end
    image_capture(mark, count);
  endtask

  task automatic check_capture_samples(int mark, int indices[$], string what);
    word_t data;
    foreach (indices[position]) begin
      reg_read(CAP_BASE + 16'(4 * indices[position]), data);
      if (data !== rx_sent[mark + indices[position]])
        fail($sformatf("%s: capture sample %0d reads %h, expected %h", what, indices[position],
                       data, rx_sent[mark + indices[position]]));
    end
  endtask

  task automatic check_acc_status(string what);
    reg_check(ACC_CTRL, 32'h7, {29'd0, model_fresh[model_active], 1'b0, 1'(model_active)},
              $sformatf("ACC_CTRL %s", what));
    reg_check(ACC_COUNT, 32'hFFFF, model_count, $sformatf("ACC_COUNT %s", what));
  endtask

  task automatic swap_buffers(string what);
    word_t data;
    reg_write(ACC_CTRL, 32'h1);
    reg_poll(ACC_CTRL, 32'h2, 32'h0, 40, 4, "swap done", data);
    model_swap();
    check_acc_status($sformatf("after swap (%s)", what));
  endtask

  // reads the inactive buffer and compares every sum with the model
  task automatic check_sums(string what);
    word_t words[4];
    int buffer;
    int mismatches;
    longint value_re;
    longint value_im;
    buffer = model_active ^ 1;
    mismatches = 0;
    for (int k = 0; k < sum_count(taps); k++) begin
      for (int part = 0; part < 4; part++)
        reg_read(ACC_BASE + 16'(16 * k + 4 * part), words[part]);
      value_re = {words[1], words[0]};
      value_im = {words[3], words[2]};
      if (value_re != model_sum_re[buffer][k] || value_im != model_sum_im[buffer][k]) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("%s: sum %0d reads (%0d, %0d), reference (%0d, %0d)", what, k, value_re,
                         value_im, model_sum_re[buffer][k], model_sum_im[buffer][k]));
      end
    end
    if (mismatches > 4)
      fail($sformatf("%s: %0d sums differ from the reference", what, mismatches));
    else if (mismatches == 0)
      note($sformatf("%s: %0d sums equal the reference", what, sum_count(taps)));
  endtask

  // model side of a DSP reset, applied when the pin rises
  function automatic void dsp_reset_applied();
    x_seq.delete();
    coef_unity(coef_cur);
    resync_window = 4096;
    model_reset();
  endfunction

  // Minimum reset lengths and bridge leg timing, from the Interface
  // specification, section Clocks, modes and resets. Simulation has no
  // metastability, so a leg always goes into reset at the earlier of its two
  // possible edges.
  localparam real DSP_RESET_MIN_NS = 20.0;
  localparam real ORX_RESET_MIN_NS = 20.0;
  localparam int  AHB_RESET_MIN_CYCLES = 3;
  localparam int  LEG_RESET_EDGES = 2;
  localparam int  LEG_ANSWER_EDGES = 2;

  task automatic pulse_dsp_reset(real width_ns);
    #($urandom_range(0, 999) * 0.001);
    dsp_rst_n = 1'b0;
    #(width_ns);
    dsp_rst_n = 1'b1;
    dsp_reset_applied();
  endtask

  task automatic pulse_orx_reset(real width_ns);
    #($urandom_range(0, 999) * 0.001);
    orx_rst_n = 1'b0;
    #(width_ns);
    orx_rst_n = 1'b1;
    resync_window = 4096;
  endtask

  // asserted and released just after an AHB clock edge, as by the fabric
  task automatic pulse_ahb_reset(int cycles);
    @(posedge bus_clk);
    #(AHB_DRIVE_NS);
    ahb_hresetn = 1'b0;
    repeat (cycles) @(posedge bus_clk);
    #(AHB_DRIVE_NS);
    ahb_hresetn = 1'b1;
  endtask

  task automatic check_local_defaults(string when);
    reg_check(ID, '1, {24'h4F5258, 8'(taps)}, $sformatf("ID %s", when));
    reg_check(HW_STATUS, '1, 32'h0, $sformatf("HW_STATUS %s", when));
    reg_check(SCRATCH, '1, 32'h0, $sformatf("SCRATCH %s", when));
  endtask

  task automatic check_orx_defaults(string when);
    reg_check(ORX_CTRL, '1, 32'h0, $sformatf("ORX_CTRL %s", when));
    reg_check(CAP_START, '1, 32'h0, $sformatf("CAP_START %s", when));
    reg_check(FREQ0, '1, 32'h0, $sformatf("FREQ0 %s", when));
    reg_check(PHASE0, '1, 32'h0, $sformatf("PHASE0 %s", when));
    reg_check(FREQ1, '1, 32'h0, $sformatf("FREQ1 %s", when));
    reg_check(PHASE1, '1, 32'h0, $sformatf("PHASE1 %s", when));
    reg_check(AMP, '1, 32'h0, $sformatf("AMP %s", when));
    reg_check(ORX_STATUS, '1, 32'h0, $sformatf("ORX_STATUS %s", when));
    reg_check(RX_DROP_COUNT, '1, 32'h0, $sformatf("RX_DROP_COUNT %s", when));
    reg_check(ORX_IRQ, '1, 32'h0, $sformatf("ORX_IRQ %s", when));
    reg_check(ORX_IRQ_EN, '1, 32'h0, $sformatf("ORX_IRQ_EN %s", when));
  endtask

  // ACC_CTRL reads the fresh bit of buffer 0 after reset
  task automatic check_dsp_defaults(string when);
    reg_check(DSP_CTRL, '1, 32'h0, $sformatf("DSP_CTRL %s", when));
    reg_check(CAP_CTRL, '1, 32'h0, $sformatf("CAP_CTRL %s", when));
    reg_check(CAP_STATUS, '1, 32'h0, $sformatf("CAP_STATUS %s", when));
    reg_check(LOOP_DELAY, '1, 32'h0, $sformatf("LOOP_DELAY %s", when));
    reg_check(REF_FREQ0, '1, 32'h0, $sformatf("REF_FREQ0 %s", when));
    reg_check(REF_PHASE0, '1, 32'h0, $sformatf("REF_PHASE0 %s", when));
    reg_check(REF_FREQ1, '1, 32'h0, $sformatf("REF_FREQ1 %s", when));
    reg_check(REF_PHASE1, '1, 32'h0, $sformatf("REF_PHASE1 %s", when));
    reg_check(REF_AMP, '1, 32'h0, $sformatf("REF_AMP %s", when));
    reg_check(ACC_CTRL, '1, 32'h4, $sformatf("ACC_CTRL %s", when));
    reg_check(ACC_COUNT, '1, 32'h0, $sformatf("ACC_COUNT %s", when));
    reg_check(COEF_COMMIT, '1, 32'h0, $sformatf("COEF_COMMIT %s", when));
    reg_check(EQ_DROP_COUNT, '1, 32'h0, $sformatf("EQ_DROP_COUNT %s", when));
    reg_check(DSP_IRQ, '1, 32'h0, $sformatf("DSP_IRQ %s", when));
    reg_check(DSP_IRQ_EN, '1, 32'h0, $sformatf("DSP_IRQ_EN %s", when));
    for (int j = 0; j < 2 * taps; j++) begin
      reg_check(COEF_SHADOW + 16'(4 * j), '1, (j == 0) ? UNITY : 32'h0,
                $sformatf("COEF_SHADOW[%0d] %s", j, when));
      reg_check(COEF_ACTIVE + 16'(4 * j), '1, (j == 0) ? UNITY : 32'h0,
                $sformatf("COEF_ACTIVE[%0d] %s", j, when));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  // Commit under traffic. A commit must switch the outputs within 8 samples
  // read from the FIFO after the write completes; up to 7 more samples are in
  // the 13-cycle pipeline and one in the output register, so at most 16 outputs
  // taken after the write may still use the old set.
  task automatic commit_live(word_t set[MAX_BASIS], string what);
    word_t data;
    longint start;
    write_coefficients(set);
    coef_new = set;
    commit_switched = 1'b0;
    commit_written = 1'b0;
    outputs_after_commit = 0;
    old_outputs_after_commit = 0;
    commit_watch = 1'b1;
    reg_write(COEF_COMMIT, 32'h1);
    commit_written = 1'b1;
    start = lrn_taken;
    while (!commit_switched && lrn_taken < start + 300)
      @(posedge dsp_clk);
    if (!commit_switched)
      fail($sformatf("%s: outputs never switched to the committed set", what));
    else if (old_outputs_after_commit > 16)
      fail($sformatf("%s: %0d outputs used the old set after the commit completed", what,
                     old_outputs_after_commit));
    else
      note($sformatf("%s: switched after %0d outputs taken past the commit", what,
                     old_outputs_after_commit));
    reg_poll(COEF_COMMIT, 32'h1, 32'h0, 20, 2, "coefficient commit", data);
    for (int j = 0; j < 2 * taps; j++)
      reg_check(COEF_ACTIVE + 16'(4 * j), '1, set[j], $sformatf("COEF_ACTIVE[%0d] %s", j, what));
    wait_taken(lrn_taken + 50, what);
    coef_cur = set;
    commit_watch = 1'b0;
  endtask

  // Tone sample n must be on the pins from FIFO write edge k + n + 5. The bench
  // sees the edge at which the rx pins register the marked sample, and k is
  // the next edge. The search over nearby offsets only makes a late or early
  // tone easier to diagnose.
  function automatic int check_tones(int mark, tone_cfg_t cfg, int count, string what);
    longint base;
    longint index;
    int offset;
    int mismatches;
    bit fits;
    base = rx_sent_edge[mark] + 6 - tone_log_first;
    offset = -1;
    for (int candidate = 0; candidate <= 6 && offset < 0; candidate++) begin
      fits = 1'b1;
      for (int n = 0; n < 16 && fits; n++) begin
        index = base + candidate + n;
        if (index >= tone_log_data.size() || !tone_log_valid[index]
            || tone_log_data[index] != tone_sample(cfg, n))
          fits = 1'b0;
      end
      if (fits)
        offset = candidate;
    end
    if (offset < 0) begin
      index = base;
      fail($sformatf("%s: no tone sequence from the start, pins show %h %h %h, sample 0 is %h",
                     what, tone_log_data[index], tone_log_data[index+1], tone_log_data[index+2],
                     tone_sample(cfg, 0)));
      return -1;
    end
    mismatches = 0;
    for (int n = 0; n < count; n++) begin
      index = base + offset + n;
      if (index >= tone_log_data.size()) begin
        fail($sformatf("%s: tone log ends at sample %0d", what, n));
        break;
      end
      if (!tone_log_valid[index] || tone_log_data[index] != tone_sample(cfg, n)) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("%s: tone sample %0d is %h (valid %b), reference %h", what, n,
                         tone_log_data[index], tone_log_valid[index], tone_sample(cfg, n)));
      end
    end
    if (offset != 1)
      fail($sformatf("%s: tone sample 0 is on the pins %0d edges after k + 5", what, offset - 1));
    if (mismatches == 0)
      note($sformatf("%s: %0d tone samples equal the reference", what, count));
    return offset;
  endfunction

  // A new FREQ0 continues the phase: phase0(n) = PHASE0 + s * FREQ0 + (n - s) * new
  // from some sample s on. The new word must take effect within three edges.
  function automatic void check_frequency_change(int mark, int offset, tone_cfg_t cfg,
                                                 logic [31:0] new_freq, longint issued,
                                                 longint completed);
    longint edge_k;
    longint base;
    longint first;
    longint last;
    logic [31:0] p0;
    longint index;
    int found;
    bit fits;
    edge_k = rx_sent_edge[mark] + offset;
    base = edge_k + 6 - tone_log_first;
    first = issued - edge_k - 8;
    last = completed - edge_k + 160;
    found = -1;
    for (longint switch_n = first; switch_n <= completed - edge_k + 16
         && found < 0; switch_n++) begin
      fits = 1'b1;
      for (longint n = first; n <= last && fits; n++) begin
        if (n <= switch_n)
          p0 = nco_phase(cfg.phase0, cfg.freq0, n);
        else
          p0 = nco_phase(cfg.phase0, cfg.freq0, switch_n) + nco_phase(32'd0, new_freq,
                                                                      n - switch_n);
        index = base + n;
        if (index >= tone_log_data.size()
            || tone_log_data[index] != tone_mix(p0, nco_phase(cfg.phase1, cfg.freq1, n), cfg.amp0,
                                                cfg.amp1))
          fits = 1'b0;
      end
      if (fits)
        found = int'(switch_n);
    end
    if (found < 0)
      fail("FREQ0 change: the tone does not continue in phase with the new frequency");
    else if (edge_k + found + 1 > completed + 3)
      fail($sformatf("FREQ0 change took effect at edge %0d, %0d edges after the write completed",
                     edge_k + found + 1, edge_k + found + 1 - completed));
    else
      note($sformatf("FREQ0 change: phase continuous, new word from edge %0d (write done at %0d)",
                     edge_k + found + 1, completed));
  endfunction

  task automatic wait_drained();
    int taken_before;
    do begin
      taken_before = lrn_taken;
      repeat (60) @(posedge dsp_clk);
    end while (lrn_taken != taken_before);
  endtask

  task automatic expect_capture_error(int cause, string what, output word_t status);
    capture_wait_end(status);
    if (!status[CAP_ERROR] || status[CAP_DONE] || status[7:6] != 2'(cause))
      fail($sformatf("%s: CAP_STATUS %h, expected ERROR with cause %0d", what, status, cause));
    if (status[CAP_ARMED] || status[CAP_CAPTURING] || status[CAP_ACCUMULATING])
      fail($sformatf("%s: CAP_STATUS %h still busy after the error", what, status));
  endtask

  task automatic check_not_accumulated(string what);
    word_t data;
    wait_bus(100);
    reg_read(DSP_IRQ, data);
    if (data[IRQ_ACC_DONE])
      fail($sformatf("%s: a capture that ended with an error was accumulated", what));
    reg_check(ACC_COUNT, 32'hFFFF, model_count, $sformatf("ACC_COUNT after %s", what));
    reg_check(DSP_IRQ, 32'h1 << IRQ_CAP_ERROR, 32'h1 << IRQ_CAP_ERROR,
              $sformatf("CAP_ERROR after %s", what));
    reg_write(DSP_IRQ, 32'hF);
  endtask

  // ---- workload: sustained traffic at the ORx rate, with one capture ----
  task automatic test_workload();
    word_t set[MAX_BASIS];
    int mark;
    longint first;
    bring_up();
    write_tones(random_tones(16'h6000, 16'h6000));
    write_reference(tone_cfg);
    reg_write(DSP_CTRL, 32'h1);
    reg_write(LOOP_DELAY, 32'd3900);
    reg_write(ORX_CTRL, 32'h3);
    ready_mode = READY_HIGH;
    start_traffic(RX_RANDOM, 0);
    first = lrn_taken;
    coef_moderate(set);
    commit_live(set, "workload coefficients");
    wait_taken(first + 1000, "workload");
    capture_and_accumulate(3900, "workload capture", mark);
    wait_taken(first + 6000, "workload");
    drain();
    check_delivered_all("workload");
    reg_check(RX_DROP_COUNT, '1, 32'h0, "RX_DROP_COUNT after the workload");
    reg_check(EQ_DROP_COUNT, '1, 32'h0, "EQ_DROP_COUNT after the workload");
    note($sformatf("workload: %0d learner samples checked", lrn_taken - first));
  endtask

  // ---- capacity: orx_clk overdriven so that the FIFO stays full ----
  // At 491.52 MSps the input is below the equalizer's 500 MSps, so a backlog
  // cannot last in a 16-entry FIFO. This run drives orx_clk faster (+orx_ns),
  // drops at the full FIFO depend on timing, and the follower finds every
  // delivered sample among the next few rx samples.
  task automatic test_capacity();
    word_t set[MAX_BASIS];
    word_t drops;
    word_t drops_before;
    longint first;
    longint last;
    real rate;
    bring_up();
    reg_write(ORX_CTRL, 32'h2);
    ready_mode = READY_HIGH;
    start_traffic(RX_RANDOM, 8);
    coef_moderate(set);
    commit_live(set, "capacity coefficients");

    drops = 0;
    for (int attempt = 0; attempt < 50 && drops == 0; attempt++) begin
      wait_bus(25);
      reg_read(RX_DROP_COUNT, drops);
    end
    if (drops == 0)
      fail("no rx sample was dropped: the FIFO never filled");

    first = lrn_taken;
    drops_before = drops;
    for (int chunk = 1; chunk <= 5; chunk++) begin
      wait_taken(first + 500 * chunk, "capacity");
      reg_read(RX_DROP_COUNT, drops);
      if (drops == drops_before)
        fail($sformatf("no rx drop during samples %0d to %0d: the backlog did not last",
                       500 * (chunk - 1), 500 * chunk));
      drops_before = drops;
    end
    last = lrn_taken - 1;
    rate = real'(last - first) / ((taken_time[last] - taken_time[first]) / 1000.0);
    $display("FIGURE eq_msps %0.2f", rate);
    if (rate < 491.52)
      fail($sformatf("equalizer capacity %0.2f MSps is below the ORx rate", rate));
    if (rate > 500.5)
      fail($sformatf("equalizer took %0.2f MSps, above one sample every two cycles", rate));

    drain();
    reg_read(RX_DROP_COUNT, drops);
    if (longint'(drops) + longint'(x_seq.size()) != longint'(rx_sent.size()))
      fail($sformatf("%0d rx samples sent, %0d delivered and %0d counted as dropped",
                     rx_sent.size(), x_seq.size(), drops));
    if (rx_skipped > longint'(drops))
      fail($sformatf("%0d rx samples are missing from the learner stream but RX_DROP_COUNT is %0d",
                     rx_skipped, drops));
    reg_check(ORX_IRQ, 32'h1, 32'h1, "ORX_IRQ.RX_DROP");
    reg_check(EQ_DROP_COUNT, '1, 32'h0, "EQ_DROP_COUNT at full input rate");
  endtask

  // ---- capture and accumulation over tone tests ----
  task automatic test_capture();
    word_t status;
    word_t data;
    int mark;
    int picks[$];
    tone_cfg_t cfg;
    check_vectors();
    bring_up();
    check_acc_status("after reset");
    reg_write(DSP_CTRL, 32'h1);
    reg_write(LOOP_DELAY, 32'd3900);
    write_tones(random_tones(16'h5000, 16'h5000));
    write_reference(tone_cfg);
    reg_write(ORX_CTRL, 32'h3);
    ready_mode = READY_HIGH;
    start_traffic(RX_LOOPBACK, 0);
    wait_taken(lrn_taken + 200, "loopback");

    // two tone tests into one buffer
    capture_and_accumulate(3900, "tone test 1", mark);
    picks = '{0, 1, 2, 255, 256, 2047, 4095};
    check_capture_samples(mark, picks, "tone test 1");
    check_acc_status("after one capture");
    write_tones(random_tones(16'h7000, 16'h3000));
    write_reference(tone_cfg);
    reg_write(DSP_IRQ, 32'hF);
    capture_arm();
    reg_check(CAP_STATUS, 32'h3 << CAP_DONE, 32'h0, "DONE cleared by the arm");

    // only CAP_CTRL aborts, so writes of bit 1 elsewhere leave the capture going
    reg_write(DSP_IRQ_EN, 32'h2);
    capture_start_aligned(mark);
    reg_poll(CAP_STATUS, 32'h1 << CAP_CAPTURING, 32'h1 << CAP_CAPTURING, 40, 2, "CAPTURING",
             status);
    reg_check(ORX_STATUS, 32'h3, 32'h2, "ORX_STATUS while the capture window runs");
    reg_write(DSP_CTRL, 32'h3);
    reg_write(COEF_SHADOW + 16'h4, 32'h0002_0002);
    reg_write(EQ_DROP_COUNT, 32'h2);
    wait_bus(20);
    picks = '{0, 1};
    check_capture_samples(mark, picks, "tone test 2 read while capturing");
    capture_wait_end(status);
    if (!status[CAP_DONE] || status[CAP_ERROR] || status[20:8] != 13'd4096)
      fail($sformatf("tone test 2: CAP_STATUS %h", status));
    reg_check(ORX_STATUS, 32'h3, 32'h0, "ORX_STATUS after the capture window");
    reg_check(DSP_IRQ, 32'h1 << IRQ_CAP_DONE, 32'h1 << IRQ_CAP_DONE, "DSP_IRQ.CAP_DONE");
    reg_check(DSP_CTRL, '1, 32'h1, "DSP_CTRL after a write of 3");
    reg_write(COEF_SHADOW + 16'h4, 32'h0);
    reg_write(DSP_IRQ_EN, 32'h0);
    accumulation_wait(accumulation_cycles(3900));
    model_accumulate(mark, 3900, ref_cfg);
    check_acc_status("after two captures");
    swap_buffers("two tone tests");
    check_sums("two tone tests");
    expect_error(1'b1, ACC_BASE, 3'd2, "write to the accumulation window");

    // random data, a smaller delay, and a swap requested while busy
    rx_mode = RX_RANDOM;
    reg_write(LOOP_DELAY, 32'd3000);
    write_reference(random_tones(16'h4000, 16'h2000));
    reg_write(DSP_IRQ, 32'hF);
    capture_arm();
    capture_start_aligned(mark);
    capture_wait_end(status);
    if (!status[CAP_DONE] || status[CAP_ERROR])
      fail($sformatf("capture 3: CAP_STATUS %h", status));
    reg_check(CAP_STATUS, 32'h1 << CAP_ACCUMULATING, 32'h1 << CAP_ACCUMULATING, "ACCUMULATING");
    reg_write(ACC_CTRL, 32'h1);
    reg_check(ACC_CTRL, 32'h3, {30'd0, 1'b1, 1'(model_active)}, "ACC_CTRL with a swap pending");
    reg_read(ACC_BASE, data);
    if (data !== model_sum_re[model_active ^ 1][0][31:0])
      fail($sformatf("inactive buffer read during accumulation: %h", data));
    accumulation_wait(accumulation_cycles(3000));
    model_accumulate(mark, 3000, ref_cfg);
    model_swap();
    check_acc_status("after the pending swap");
    check_sums("capture 3 into a fresh buffer, D = 3000");

    // clear while idle
    reg_write(LOOP_DELAY, 32'd4000);
    capture_and_accumulate(4000, "capture 4", mark);
    check_acc_status("after capture 4");
    reg_write(ACC_CTRL, 32'h2);
    reg_poll(ACC_CTRL, 32'h2, 32'h0, 20, 2, "clear done", data);
    model_fresh[model_active] = 1'b1;
    model_count = 0;
    check_acc_status("after clear");

    // a reference beyond full scale, from two full-amplitude tones in phase
    cfg = random_tones(16'hFFFF, 16'hFFFF);
    cfg.freq0 = 32'($urandom_range(100_000_000, 200_000_000));
    cfg.freq1 = cfg.freq0;
    cfg.phase1 = cfg.phase0;
    write_reference(cfg);
    capture_and_accumulate(4000, "capture 5", mark);

    // clear while accumulating, held until the accumulator is idle
    reg_write(LOOP_DELAY, 32'd3600);
    reg_write(DSP_IRQ, 32'hF);
    capture_arm();
    capture_start_aligned(mark);
    capture_wait_end(status);
    if (!status[CAP_DONE] || status[CAP_ERROR])
      fail($sformatf("capture 6: CAP_STATUS %h", status));
    reg_check(CAP_STATUS, 32'h1 << CAP_ACCUMULATING, 32'h1 << CAP_ACCUMULATING, "ACCUMULATING");
    reg_write(ACC_CTRL, 32'h2);
    reg_check(ACC_CTRL, 32'h7, {30'd0, 1'b1, 1'(model_active)}, "ACC_CTRL with a clear pending");
    reg_check(ACC_COUNT, 32'hFFFF, model_count, "ACC_COUNT with a clear pending");
    accumulation_wait(accumulation_cycles(3600));
    model_accumulate(mark, 3600, ref_cfg);
    model_fresh[model_active] = 1'b1;
    model_count = 0;
    check_acc_status("after the pending clear");
    reg_write(LOOP_DELAY, 32'd4000);
    capture_and_accumulate(4000, "capture 7", mark);
    swap_buffers("capture 7");
    check_sums("capture 7 alone after a pending clear");
    drain();
    check_delivered_all("capture");
  endtask

  // ---- one capture at a small loop delay, accumulated over nearly every sample ----
  task automatic test_long_capture();
    int mark;
    bring_up();
    reg_write(DSP_CTRL, 32'h1);
    reg_write(LOOP_DELAY, 32'd2);
    write_tones(random_tones(16'h6000, 16'h4000));
    write_reference(tone_cfg);
    reg_write(ORX_CTRL, 32'h3);
    ready_mode = READY_HIGH;
    start_traffic(RX_LOOPBACK, 0);
    wait_taken(lrn_taken + 100, "loopback");
    capture_and_accumulate(2, "capture at D = 2", mark);
    swap_buffers("capture at D = 2");
    check_sums("capture at D = 2");
    drain();
    check_delivered_all("long capture");
  endtask

  // ---- CAP_STATUS read in every dsp_clk cycle around the end of a capture ----
  localparam int STATUS_READS = 8;
  localparam int STATUS_LEAD_READS = 2;
  localparam int STATUS_ACC_SAMPLES = 41;

  function automatic real wrap(real value, real period);
    return value - period * $floor(value / period);
  endfunction

  // Makes a start pending, then resumes the rx stream at the orx_clk edge
  // that lets the last capture sample reach the rx register `phase_ns` after
  // an hclk edge, within 0.1 ns. Returns the mark and that register edge.
  task automatic capture_start_phased(real phase_ns, real orx_ns, output int mark,
                                      output realtime last_edge);
    realtime next_edge;
    real offset;
    start_pending();
    do begin
      @(negedge orx_clk);
      next_edge = $realtime + orx_ns / 2.0;
      last_edge = next_edge + real'(CAPTURE_SAMPLES) * orx_ns;
      offset = wrap(last_edge - bus_rise_time - phase_ns, hclk_period_ns);
    end while (offset > 0.1 && offset < hclk_period_ns - 0.1);
    mark = rx_sent.size();
    rx_run = 1'b1;
  endtask

  // A bridged read samples the register in a dsp_clk cycle that is fixed
  // against hclk, and a capture can end only in every other dsp_clk cycle
  // from the DSP reset release. So the sweep moves the end, not the reads: two
  // reset releases one cycle apart, the last sample at two phases two cycles
  // apart, and the first read in each hclk cycle of one read period.
  task automatic test_status_sweep();
    beat_t beats[$];
    reply_t replies[$];
    word_t status;
    word_t expected;
    int delay;
    int period;
    int mark;
    int rx_base;
    longint take_base;
    longint take;
    longint rx_skipped_before;
    longint eq_skipped_before;
    realtime last_edge;
    real orx_ns;
    real dsp_offset;
    real phase;
    int captures;
    int reads;
    int faults;
    int first_done;
    int offset;
    int lowest;
    int highest;
    bit seen[int];
    string what;

    bring_up();
    reg_write(ORX_CTRL, 32'h2);
    ready_mode = READY_HIGH;
    rx_skipped_before = rx_skipped;
    eq_skipped_before = eq_skipped;

    // short accumulation, still four times the reads after DONE
    delay = CAPTURE_SAMPLES - (taps - 1) - STATUS_ACC_SAMPLES;

    // clock phases and the read period
    @(posedge orx_clk);
    orx_ns = $realtime;
    @(posedge orx_clk);
    orx_ns = $realtime - orx_ns;
    @(posedge bus_clk);
    @(posedge dsp_clk);
    dsp_offset = wrap($realtime - bus_rise_time, dsp_period_ns);
    for (int index = 0; index < 3; index++)
      beats.push_back(make_beat(1'b0, CAP_STATUS));
    ahb_run(beats, replies);
    period = int'((replies[2].ended - replies[1].ended) / hclk_period_ns);

    beats = {};
    for (int index = 0; index < STATUS_READS; index++)
      beats.push_back(make_beat(1'b0, CAP_STATUS));
    beats.push_back(make_beat(1'b0, DSP_IRQ));

    captures = 0;
    reads = 0;
    faults = 0;
    for (int round = 0; round < 2; round++) begin
      // DSP reset released in adjacent dsp_clk cycles
      drain();
      dsp_rst_n = 1'b0;
      #(DSP_RESET_MIN_NS);
      @(posedge bus_clk);
      repeat (round + 1) @(posedge dsp_clk);
      #(dsp_period_ns / 2.0);
      dsp_rst_n = 1'b1;
      dsp_reset_applied();
      legs_ready($sformatf("after DSP reset %0d of the status sweep", round));
      reg_write(DSP_CTRL, 32'h1);
      reg_write(LOOP_DELAY, delay);
      write_reference(random_tones(16'h5000, 16'h3000));
      start_traffic(RX_RANDOM, 0);
      rx_base = next_candidate;
      take_base = lrn_taken;

      for (int shift = 0; shift < 2; shift++) begin
        for (int slot = 0; slot < period; slot++) begin
          // The last sample is registered halfway between dsp_clk edges, so
          // that it crosses at the same edge in every capture of a phase.
          what = $sformatf("status sweep capture %0d", captures);
          reg_write(DSP_IRQ, 32'hF);
          capture_arm();
          phase = wrap(dsp_offset + (0.5 + 2.0 * shift) * dsp_period_ns, hclk_period_ns);
          capture_start_phased(phase, orx_ns, mark, last_edge);

          // reads from two read periods before the end, one hclk cycle later per slot
          #(last_edge - real'(STATUS_LEAD_READS * period - slot) * hclk_period_ns - $realtime);
          @(posedge bus_clk);
          ahb_run(beats, replies);

          first_done = -1;
          for (int index = 0; index < STATUS_READS; index++) begin
            reads++;
            status = replies[index].rdata;
            if (replies[index].lost || replies[index].error) begin
              fail($sformatf("%s: CAP_STATUS read %0d not OKAY", what, index));
              continue;
            end
            if (status[CAP_DONE] && first_done < 0)
              first_done = index;
            if (status[CAP_DONE])
              expected = {11'd0, 13'd4096, 8'h18};
            else
              expected = {11'd0, status[20:8], 8'h04};
            if (status[CAP_DONE] && !status[CAP_ACCUMULATING]) begin
              faults++;
              fail($sformatf("%s: CAP_STATUS read %0d is %h, DONE without ACCUMULATING", what,
                             index, status));
            end else if (status !== expected) begin
              fail($sformatf("%s: CAP_STATUS read %0d is %h, expected %h", what, index, status,
                             expected));
            end
          end
          if (replies[STATUS_READS].rdata[IRQ_ACC_DONE])
            fail($sformatf("%s: the accumulation ended within the reads", what));
          if (first_done < 1)
            fail($sformatf("%s: DONE first in read %0d of %0d", what, first_done,
                           STATUS_READS));

          // offset of the first DONE read from the last sample's learner output
          take = take_base + longint'(mark + CAPTURE_SAMPLES - 1 - rx_base);
          wait_taken(take + 1, "last capture sample");
          if (first_done >= 0 && take < taken_time.size()) begin
            offset = int'((replies[first_done].ended - taken_time[take]) / dsp_period_ns);
            seen[offset] = 1'b1;
          end

          accumulation_wait(accumulation_cycles(delay));
          model_accumulate(mark, delay, ref_cfg);
          reg_check(ACC_COUNT, 32'hFFFF, model_count, $sformatf("ACC_COUNT after %s", what));
          captures++;
        end
      end
    end

    // every offset within one read period
    if (rx_skipped != rx_skipped_before || eq_skipped != eq_skipped_before)
      fail($sformatf("status sweep: %0d rx and %0d equalizer samples skipped",
                     rx_skipped - rx_skipped_before, eq_skipped - eq_skipped_before));
    lowest = 0;
    highest = -1;
    void'(seen.first(lowest));
    void'(seen.last(highest));
    if (seen.num() != 4 * period || highest - lowest != 4 * period - 1)
      fail($sformatf("status sweep: first DONE read at %0d offsets over %0d cycles, expected %0d",
                     seen.num(), highest - lowest + 1, 4 * period));
    note($sformatf("status sweep: %0d captures, first DONE read at %0d of %0d dsp_clk offsets",
                   captures, seen.num(), 4 * period));
    note($sformatf("status sweep: %0d CAP_STATUS reads, %0d with DONE and not ACCUMULATING",
                   reads, faults));
    swap_buffers("status sweep");
    check_sums("status sweep");
    drain();
    check_delivered_all("status sweep");
  endtask

  // ---- learner stalls ----
  task automatic test_stall();
    word_t set[MAX_BASIS];
    word_t data;
    int mark;
    int percents[3];
    longint first;
    bring_up();
    reg_write(ORX_CTRL, 32'h2);
    start_traffic(RX_RANDOM, 0);
    first = lrn_taken;
    coef_moderate(set);
    commit_live(set, "stall coefficients");
    eq_window = 64;
    percents = '{50, 90, 99};
    foreach (percents[index]) begin
      ready_percent = percents[index];
      ready_mode = READY_RANDOM;
      wait_sent(rx_sent.size() + 1500);
    end

    // learner stalled across a capture
    reg_write(DSP_CTRL, 32'h1);
    reg_write(LOOP_DELAY, 32'd3900);
    write_reference(random_tones(16'h6000, 16'h1000));
    ready_mode = READY_LOW;
    eq_window = 20000;
    capture_and_accumulate(3900, "capture with the learner stalled", mark);
    ready_mode = READY_HIGH;
    drain();
    swap_buffers("stalled capture");
    check_sums("capture with the learner stalled");

    check_delivered_all("stall");
    reg_read(EQ_DROP_COUNT, data);
    if (longint'(data) != eq_skipped)
      fail($sformatf("EQ_DROP_COUNT is %0d, %0d outputs are missing from the learner stream", data,
                     eq_skipped));
    if (lrn_taken - first + eq_skipped != longint'(x_seq.size()))
      fail($sformatf("%0d delivered and %0d discarded of %0d samples", lrn_taken - first,
                     eq_skipped, x_seq.size()));
    reg_check(DSP_IRQ, 32'h1 << IRQ_EQ_DROP, 32'h1 << IRQ_EQ_DROP, "DSP_IRQ.EQ_DROP");
    reg_check(RX_DROP_COUNT, '1, 32'h0, "RX_DROP_COUNT with the learner stalled");
    note($sformatf("stall: %0d delivered, %0d discarded", lrn_taken - first, eq_skipped));
  endtask

  // ---- resets alone and together ----
  task automatic first_cycle_access(bit write, logic [15:0] addr, word_t wdata, bit expect_okay,
                                    string what, output reply_t reply);
    ahb_single(write, addr, wdata, 3'd2, reply);
    if (reply.lost)
      fail($sformatf("%s: no response", what));
    else if (expect_okay && reply.error)
      fail($sformatf("%s: ERROR where the access must be served", what));
    else if (!expect_okay && !reply.error)
      fail($sformatf("%s: OKAY while the leg is still in reset", what));
  endtask

  task automatic test_resets();
    word_t set[MAX_BASIS];
    word_t data;
    word_t scratch;
    word_t cap_words[3];
    int cap_index[3];
    int mark;
    reply_t reply;
    bring_up();
    write_tones(random_tones(16'h4000, 16'h4000));
    reg_write(ORX_CTRL, 32'h3);
    reg_write(ORX_IRQ_EN, 32'h1);
    reg_write(DSP_IRQ_EN, 32'hF);
    reg_write(LOOP_DELAY, 32'd321);
    scratch = $urandom;
    reg_write(SCRATCH, scratch);
    cap_index = '{0, 300, 4095};
    foreach (cap_index[index]) begin
      cap_words[index] = $urandom;
      reg_write(CAP_BASE + 16'(4 * cap_index[index]), cap_words[index]);
    end
    ready_mode = READY_HIGH;
    start_traffic(RX_RANDOM, 0);
    coef_moderate(set);
    commit_live(set, "coefficients before the resets");

    // dsp_rst_n alone
    pulse_dsp_reset(DSP_RESET_MIN_NS);
    first_cycle_access(1'b0, DSP_CTRL, '0, 1'b0, "DSP access in the first cycle after dsp_rst_n",
                       reply);
    legs_ready("after dsp_rst_n");
    check_dsp_defaults("after dsp_rst_n");
    reg_check(ORX_CTRL, '1, 32'h3, "ORX_CTRL kept by dsp_rst_n");
    reg_check(FREQ0, '1, tone_cfg.freq0, "FREQ0 kept by dsp_rst_n");
    reg_check(ORX_IRQ_EN, '1, 32'h1, "ORX_IRQ_EN kept by dsp_rst_n");
    reg_check(SCRATCH, '1, scratch, "SCRATCH kept by dsp_rst_n");
    foreach (cap_index[index])
      reg_check(CAP_BASE + 16'(4 * cap_index[index]), '1, cap_words[index],
                "capture buffer word kept by dsp_rst_n");
    reg_read(RX_DROP_COUNT, data);
    if (data == 0)
      fail("no rx sample counted as dropped while the FIFO was held in reset");
    reg_check(ORX_IRQ, 32'h1, 32'h1, "ORX_IRQ.RX_DROP after dsp_rst_n");
    reg_check(HW_STATUS, 32'hC, 32'h8, "HW_STATUS interrupt levels after dsp_rst_n");
    wait_bus(2);
    if (irq !== 1'b1)
      fail("irq low with the ORx interrupt level high");
    wait_taken(lrn_taken + 300, "after dsp_rst_n");

    // orx_rst_n alone
    coef_moderate(set);
    commit_live(set, "coefficients before orx_rst_n");
    reg_write(DSP_CTRL, 32'h1);
    reg_write(LOOP_DELAY, 32'd77);
    reg_write(DSP_IRQ_EN, 32'h5);
    pulse_orx_reset(ORX_RESET_MIN_NS);
    first_cycle_access(1'b0, ORX_CTRL, '0, 1'b0, "ORx access in the first cycle after orx_rst_n",
                       reply);
    legs_ready("after orx_rst_n");
    if (tone_valid !== 1'b0)
      fail("tone_valid high after orx_rst_n");
    check_orx_defaults("after orx_rst_n");
    reg_check(DSP_CTRL, '1, 32'h1, "DSP_CTRL kept by orx_rst_n");
    reg_check(LOOP_DELAY, '1, 32'd77, "LOOP_DELAY kept by orx_rst_n");
    reg_check(DSP_IRQ_EN, '1, 32'h5, "DSP_IRQ_EN kept by orx_rst_n");
    for (int j = 0; j < 2 * taps; j++)
      reg_check(COEF_ACTIVE + 16'(4 * j), '1, set[j], "COEF_ACTIVE kept by orx_rst_n");
    reg_check(SCRATCH, '1, scratch, "SCRATCH kept by orx_rst_n");
    write_tones(tone_cfg);
    reg_write(ORX_CTRL, 32'h3);
    wait_taken(lrn_taken + 300, "after orx_rst_n");

    // ahb_hresetn alone, with an access in the first cycle after it
    eq_window = 300;
    reg_write(DSP_IRQ_EN, 32'h1);
    ready_mode = READY_LOW;
    wait_sent(rx_sent.size() + 60);
    ready_mode = READY_HIGH;
    wait_taken(lrn_taken + 60, "after the queue filled");
    eq_window = 0;
    reg_poll(HW_STATUS, 32'h4, 32'h4, 20, 2, "DSP interrupt level", data);
    wait_bus(2);
    if (irq !== 1'b1)
      fail("irq low with the DSP interrupt level high");

    pulse_ahb_reset(AHB_RESET_MIN_CYCLES);
    first_cycle_access(1'b0, SCRATCH, '0, 1'b1, "local read in the first cycle after ahb_hresetn",
                       reply);
    if (reply.rdata !== 32'h0 || reply.waits != 0)
      fail($sformatf("SCRATCH after ahb_hresetn: %h after %0d wait states", reply.rdata,
                     reply.waits));
    pulse_ahb_reset(AHB_RESET_MIN_CYCLES);
    first_cycle_access(1'b0, LOOP_DELAY, '0, 1'b1, "DSP read in the first cycle after ahb_hresetn",
                       reply);
    if (reply.rdata !== 32'd77)
      fail($sformatf("LOOP_DELAY after ahb_hresetn reads %h", reply.rdata));
    data = $urandom;
    pulse_ahb_reset(AHB_RESET_MIN_CYCLES);
    first_cycle_access(1'b1, FREQ1, data, 1'b1, "ORx write in the first cycle after ahb_hresetn",
                       reply);
    reg_check(FREQ1, '1, data, "FREQ1 written in the first cycle after ahb_hresetn");
    data = $urandom;
    pulse_ahb_reset(AHB_RESET_MIN_CYCLES);
    first_cycle_access(1'b1, SCRATCH, data, 1'b1, "local write in the first cycle after ahb_hresetn",
                       reply);
    reg_check(SCRATCH, '1, data, "SCRATCH written in the first cycle after ahb_hresetn");
    @(posedge bus_clk);
    #(AHB_DRIVE_NS);
    ahb_hresetn = 1'b0;
    repeat (AHB_RESET_MIN_CYCLES - 1) @(posedge bus_clk);
    #(AHB_DRIVE_NS);
    if (irq !== 1'b0)
      fail("irq high during ahb_hresetn");
    @(posedge bus_clk);
    #(AHB_DRIVE_NS);
    ahb_hresetn = 1'b1;
    reg_check(SCRATCH, '1, 32'h0, "SCRATCH after ahb_hresetn");
    reg_check(DSP_CTRL, '1, 32'h1, "DSP_CTRL kept by ahb_hresetn");
    reg_check(DSP_IRQ_EN, '1, 32'h1, "DSP_IRQ_EN kept by ahb_hresetn");
    reg_check(ORX_CTRL, '1, 32'h3, "ORX_CTRL kept by ahb_hresetn");
    reg_check(FREQ0, '1, tone_cfg.freq0, "FREQ0 kept by ahb_hresetn");
    for (int j = 0; j < 2 * taps; j++)
      reg_check(COEF_ACTIVE + 16'(4 * j), '1, set[j], "COEF_ACTIVE kept by ahb_hresetn");
    reg_poll(HW_STATUS, 32'h4, 32'h4, 20, 2, "DSP interrupt level after ahb_hresetn", data);
    wait_bus(2);
    if (irq !== 1'b1)
      fail("irq did not return after ahb_hresetn");
    wait_taken(lrn_taken + 300, "after ahb_hresetn");

    // all three together, from a random state
    for (int round = 0; round < 2; round++) begin
      follow_on = 1'b0;
      ready_percent = 50;
      ready_mode = READY_RANDOM;
      reg_write(SCRATCH, $urandom);
      write_tones(random_tones(16'($urandom), 16'($urandom)));
      reg_write(ORX_CTRL, 32'h3);
      reg_write(ORX_IRQ_EN, 32'h1);
      reg_write(DSP_CTRL, 32'h1);
      reg_write(LOOP_DELAY, 32'($urandom_range(0, 4095)));
      write_reference(random_tones(16'($urandom), 16'($urandom)));
      reg_write(DSP_IRQ_EN, 32'($urandom_range(0, 15)));
      coef_full(set);
      write_coefficients(set);
      reg_write(COEF_COMMIT, 32'h1);
      coef_full(set);
      write_coefficients(set);
      reg_write(CAP_CTRL, 32'h1);
      reg_write(CAP_START, 32'h1);
      reg_write(ACC_CTRL, 32'h1);
      wait_bus($urandom_range(0, 400));

      // dsp_rst_n and orx_rst_n at their minimum; ahb_hresetn at its minimum
      // in the first round and for 5 cycles, released with the others, in the
      // second
      @(posedge bus_clk);
      #(AHB_DRIVE_NS);
      dsp_rst_n = 1'b0;
      orx_rst_n = 1'b0;
      ahb_hresetn = 1'b0;
      ready_mode = READY_HIGH;
      fork
        begin
          #(DSP_RESET_MIN_NS);
          dsp_rst_n = 1'b1;
          orx_rst_n = 1'b1;
        end
      join_none
      repeat (round == 0 ? AHB_RESET_MIN_CYCLES : 5) @(posedge bus_clk);
      #(AHB_DRIVE_NS);
      ahb_hresetn = 1'b1;
      if (round == 0) begin
        first_cycle_access(1'b0, HW_STATUS, '0, 1'b1,
                           "HW_STATUS in the first cycle after all resets", reply);
        if (reply.rdata[1:0] !== 2'b11)
          fail($sformatf("HW_STATUS %h with both legs in reset", reply.rdata));
      end
      wait (dsp_rst_n && orx_rst_n);
      dsp_reset_applied();
      legs_ready($sformatf("after all resets, round %0d", round));
      if (irq !== 1'b0 || tone_valid !== 1'b0 || lrn_valid !== 1'b0)
        fail($sformatf("irq %b, tone_valid %b, lrn_valid %b after all resets", irq, tone_valid,
                       lrn_valid));
      check_local_defaults("after all resets");
      check_orx_defaults("after all resets");
      check_dsp_defaults("after all resets");
      start_traffic(RX_RANDOM, 0);
      reg_write(ORX_CTRL, 32'h2);
      resync_window = 4096;
      wait_taken(lrn_taken + 200, "after all resets");
    end
    drain();
  endtask

  // ---- a reset landing in every cycle of a bridged access ----
  localparam int SWEEP_DSP = 0;
  localparam int SWEEP_ORX = 1;
  localparam int SWEEP_AHB = 2;

  realtime sweep_fall = 0.0;

  task automatic sweep_pulse(int kind, int delay_cycles);
    repeat (delay_cycles) @(posedge bus_clk);
    #($urandom_range(0, 3999) * 0.001);
    sweep_fall = $realtime;
    case (kind)
      SWEEP_DSP: begin
        dsp_rst_n = 1'b0;
        #(DSP_RESET_MIN_NS);
        dsp_rst_n = 1'b1;
        dsp_reset_applied();
      end
      SWEEP_ORX: begin
        orx_rst_n = 1'b0;
        #(ORX_RESET_MIN_NS);
        orx_rst_n = 1'b1;
        resync_window = 4096;
      end
      default: pulse_ahb_reset(AHB_RESET_MIN_CYCLES);
    endcase
  endtask

  task automatic test_reset_sweep();
    logic [15:0] targets[3];
    int legs[3];
    string kinds[3];
    reply_t reply;
    word_t value;
    int length;
    int okay;
    int error;
    int lost;
    real okay_limit_ns;
    bring_up();
    reg_write(ORX_CTRL, 32'h2);
    ready_mode = READY_HIGH;
    start_traffic(RX_RANDOM, 0);
    targets = '{LOOP_DELAY, CAP_BASE + 16'h0104, FREQ0};
    legs = '{SWEEP_DSP, SWEEP_DSP, SWEEP_ORX};
    kinds = '{"dsp_rst_n", "orx_rst_n", "ahb_hresetn"};
    okay = 0;
    error = 0;
    lost = 0;

    // An access that ends OKAY later than this after the fall was still
    // waiting when its leg went into reset, where it must end with ERROR.
    okay_limit_ns = real'(LEG_RESET_EDGES + LEG_ANSWER_EDGES) * hclk_period_ns;

    for (int kind = 0; kind < 3; kind++) begin
      for (int target = 0; target < 3; target++) begin
        if (kind != SWEEP_AHB && legs[target] != kind)
          continue;
        ahb_single(1'b0, targets[target], '0, 3'd2, reply);
        length = reply.waits + 1;
        for (int write = 0; write < 2; write++) begin
          for (int delay = 0; delay <= length + 2; delay++) begin
            value = (targets[target] == LOOP_DELAY) ? 32'($urandom_range(0, 4095)) : $urandom;
            fork
              sweep_pulse(kind, delay);
              ahb_single(1'(write), targets[target], value, 3'd2, reply);
            join
            if (reply.lost && kind != SWEEP_AHB)
              fail($sformatf("%s at cycle %0d of an access to %h: no response", kinds[kind], delay,
                             targets[target]));
            if (kind != SWEEP_AHB && !reply.lost && !reply.error
                && reply.ended - sweep_fall > okay_limit_ns + 0.01)
              fail($sformatf("%s at cycle %0d of an access to %h: OKAY %0.1f ns after the fall",
                             kinds[kind], delay, targets[target], reply.ended - sweep_fall));
            if (reply.lost)
              lost++;
            else if (reply.error)
              error++;
            else
              okay++;
            wait_bus(8);
            legs_ready($sformatf("after %s at cycle %0d", kinds[kind], delay));
            if (kind == SWEEP_ORX)
              reg_write(ORX_CTRL, 32'h2);
            value = (targets[target] == LOOP_DELAY) ? 32'($urandom_range(0, 4095)) : $urandom;
            reg_write(targets[target], value);
            reg_check(targets[target], '1, value,
                      $sformatf("access after %s at cycle %0d", kinds[kind], delay));
          end
        end
      end
    end
    note($sformatf("reset sweep: %0d OKAY, %0d ERROR, %0d ended by ahb_hresetn", okay, error,
                   lost));
    wait_taken(lrn_taken + 100, "after the sweep");
    drain();
  endtask

  // ---- AHB protocol ----
  task automatic test_ahb();
    beat_t beats[$];
    reply_t replies[$];
    reply_t reply;
    word_t data;
    word_t scratch;
    word_t values[4];
    logic [15:0] unmapped[$];
    bring_up();

    // IDLE, BUSY and unselected beats
    beats = {};
    beats.push_back(make_beat(1'b0, SCRATCH, '0, 3'd2, IDLE));
    beats.push_back(make_beat(1'b1, SCRATCH, 32'hDEAD_BEEF, 3'd2, BUSY));
    beats.push_back(make_beat(1'b1, SCRATCH, 32'hDEAD_BEEF, 3'd2, NONSEQ, 1'b0));
    beats.push_back(make_beat(1'b0, SCRATCH, '0, 3'd2, IDLE));
    ahb_run(beats, replies);
    foreach (replies[index])
      if (replies[index].lost || replies[index].error || replies[index].waits != 0)
        fail($sformatf("beat %0d of the idle sequence: waits %0d, error %b", index,
                       replies[index].waits, replies[index].error));
    reg_check(SCRATCH, '1, 32'h0, "SCRATCH after BUSY and unselected writes");

    // local registers without wait states
    data = $urandom;
    ahb_single(1'b1, SCRATCH, data, 3'd2, reply);
    if (reply.error || reply.waits != 0)
      fail($sformatf("local write: waits %0d, error %b", reply.waits, reply.error));
    ahb_single(1'b0, SCRATCH, '0, 3'd2, reply);
    if (reply.error || reply.waits != 0 || reply.rdata !== data)
      fail($sformatf("local read: %h after %0d waits", reply.rdata, reply.waits));
    ahb_single(1'b0, ID, '0, 3'd2, reply);
    if (reply.error || reply.waits != 0 || reply.rdata[7:0] != 8'(taps)
        || reply.rdata[31:8] != 24'h4F5258)
      fail($sformatf("ID read: %h after %0d waits", reply.rdata, reply.waits));

    // bridged reads after wait states, and unused bits
    values = '{32'($urandom_range(0, 4095)), $urandom, $urandom, $urandom};
    reg_write(LOOP_DELAY, values[0]);
    reg_write(FREQ0, values[1]);
    reg_write(CAP_BASE + 16'h0FFC, values[2]);
    reg_write(COEF_SHADOW + 16'h4, values[3]);
    ahb_single(1'b0, LOOP_DELAY, '0, 3'd2, reply);
    if (reply.error || reply.waits == 0 || reply.rdata !== values[0])
      fail($sformatf("DSP register read: %h after %0d waits", reply.rdata, reply.waits));
    else
      note($sformatf("DSP register read takes %0d wait states", reply.waits));
    ahb_single(1'b0, FREQ0, '0, 3'd2, reply);
    if (reply.error || reply.waits == 0 || reply.rdata !== values[1])
      fail($sformatf("ORx register read: %h after %0d waits", reply.rdata, reply.waits));
    else
      note($sformatf("ORx register read takes %0d wait states", reply.waits));
    reg_check(CAP_BASE + 16'h0FFC, '1, values[2], "capture buffer word");
    reg_check(COEF_SHADOW + 16'h4, '1, values[3], "COEF_SHADOW[1]");
    reg_write(LOOP_DELAY, '1);
    reg_check(LOOP_DELAY, '1, 32'hFFF, "LOOP_DELAY unused bits");
    reg_write(ORX_CTRL, '1);
    reg_check(ORX_CTRL, '1, 32'h3, "ORX_CTRL unused bits");
    reg_write(ORX_CTRL, '0);
    reg_write(DSP_CTRL, '1);
    reg_check(DSP_CTRL, '1, 32'h1, "DSP_CTRL unused bits");
    reg_write(DSP_CTRL, '0);
    reg_write(DSP_IRQ_EN, '1);
    reg_check(DSP_IRQ_EN, '1, 32'hF, "DSP_IRQ_EN unused bits");
    reg_write(ORX_IRQ_EN, '1);
    reg_check(ORX_IRQ_EN, '1, 32'h1, "ORX_IRQ_EN unused bits");

    // non-word, misaligned and unmapped accesses
    data = $urandom;
    reg_write(SCRATCH, data);
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      expect_error(1'b0, SCRATCH, 3'(size), $sformatf("local read of size %0d", size));
      expect_error(1'b1, SCRATCH, 3'(size), $sformatf("local write of size %0d", size));
      expect_error(1'b0, LOOP_DELAY, 3'(size), $sformatf("DSP read of size %0d", size));
      expect_error(1'b1, FREQ0, 3'(size), $sformatf("ORx write of size %0d", size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(1'b1, SCRATCH + 16'(offset), 3'd2, $sformatf("local write at offset %0d",
                                                                offset));
      expect_error(1'b0, LOOP_DELAY + 16'(offset), 3'd2, $sformatf("DSP read at offset %0d",
                                                                   offset));
      expect_error(1'b0, CAP_BASE + 16'(offset), 3'd2, $sformatf("capture read at offset %0d",
                                                                 offset));
    end
    reg_check(SCRATCH, '1, data, "SCRATCH after refused writes");
    unmapped = '{16'h000C, 16'h0010, 16'h00FC, 16'h012C, 16'h01FC, 16'h023C,
                 COEF_SHADOW + 16'(8 * taps), 16'h027C, COEF_ACTIVE + 16'(8 * taps), 16'h02FC,
                 16'h0300, 16'h03FC, 16'h0400, 16'h1000, 16'h3FFC, 16'hC000, 16'hFFFC};
    foreach (unmapped[index]) begin
      expect_error(1'b0, unmapped[index], 3'd2, $sformatf("read of unmapped %h", unmapped[index]));
      expect_error(1'b1, unmapped[index], 3'd2, $sformatf("write of unmapped %h", unmapped[index]));
    end
    expect_error(1'b1, ACC_BASE, 3'd2, "write to the accumulation window");
    expect_error(1'b1, ACC_BASE + 16'h03FC, 3'd2, "write to accumulation entry 63");
    reg_read(ACC_BASE + 16'h03FC, data);

    // read-only registers ignore writes
    reg_write(ID, '0);
    reg_check(ID, '1, {24'h4F5258, 8'(taps)}, "ID after a write");
    reg_write(HW_STATUS, '1);
    reg_check(HW_STATUS, '1, 32'h0, "HW_STATUS after a write");
    reg_write(ORX_STATUS, '1);
    reg_check(ORX_STATUS, '1, 32'h0, "ORX_STATUS after a write");
    reg_write(CAP_STATUS, '1);
    reg_check(CAP_STATUS, '1, 32'h0, "CAP_STATUS after a write");
    reg_write(ACC_COUNT, '1);
    reg_check(ACC_COUNT, '1, 32'h0, "ACC_COUNT after a write");
    reg_write(COEF_ACTIVE, '0);
    reg_check(COEF_ACTIVE, '1, UNITY, "COEF_ACTIVE[0] after a write");

    // back-to-back transfers, without and with idle cycles
    for (int spaced = 0; spaced < 2; spaced++) begin
      values = '{$urandom, 32'($urandom_range(0, 4095)), $urandom, $urandom};
      beats = {};
      beats.push_back(make_beat(1'b1, SCRATCH, values[0]));
      beats.push_back(make_beat(1'b0, SCRATCH));
      beats.push_back(make_beat(1'b1, LOOP_DELAY, values[1]));
      beats.push_back(make_beat(1'b0, LOOP_DELAY));
      beats.push_back(make_beat(1'b0, ID, '0, 3'd2, SEQ));
      beats.push_back(make_beat(1'b1, FREQ1, values[2]));
      beats.push_back(make_beat(1'b0, FREQ1));
      beats.push_back(make_beat(1'b0, 16'h0400));
      beats.push_back(make_beat(1'b1, CAP_BASE + 16'h0040, values[3]));
      beats.push_back(make_beat(1'b0, CAP_BASE + 16'h0040));
      beats.push_back(make_beat(1'b0, SCRATCH, '0, 3'd1));
      beats.push_back(make_beat(1'b0, SCRATCH));
      if (spaced) begin
        for (int index = beats.size() - 1; index > 0; index--)
          beats.insert(index, make_beat(1'b0, 16'($urandom), '0, 3'd2, IDLE));
      end
      ahb_run(beats, replies);
      for (int index = 0; index < beats.size(); index++) begin
        if (beats[index].trans == IDLE)
          continue;
        if (replies[index].lost)
          fail($sformatf("back-to-back beat %0d: no response", index));
        else if (replies[index].error != (beats[index].addr == 16'h0400
                                          || beats[index].size != 3'd2))
          fail($sformatf("back-to-back beat %0d to %h: error %b", index, beats[index].addr,
                         replies[index].error));
      end
      for (int index = 0; index < beats.size(); index++) begin
        if (beats[index].trans == IDLE || beats[index].write || replies[index].error)
          continue;
        case (beats[index].addr)
          SCRATCH:    data = values[0];
          LOOP_DELAY: data = values[1];
          ID:         data = {24'h4F5258, 8'(taps)};
          FREQ1:      data = values[2];
          default:    data = values[3];
        endcase
        if (replies[index].rdata !== data)
          fail($sformatf("back-to-back read of %h returned %h, expected %h", beats[index].addr,
                         replies[index].rdata, data));
      end
    end

    // address phases held by another slave's wait states
    scratch = $urandom;
    data = scratch;
    beats = {};
    beats.push_back(make_beat(1'b0, 16'h0000, '0, 3'd2, NONSEQ, 1'b0, 3));
    beats.push_back(make_beat(1'b1, SCRATCH, data));
    beats.push_back(make_beat(1'b0, 16'h0000, '0, 3'd2, NONSEQ, 1'b0, 2));
    beats.push_back(make_beat(1'b0, SCRATCH));
    beats.push_back(make_beat(1'b0, 16'h0000, '0, 3'd2, NONSEQ, 1'b0, 1));
    beats.push_back(make_beat(1'b0, LOOP_DELAY));
    ahb_run(beats, replies);
    if (replies[1].error || replies[1].waits != 0 || replies[3].error || replies[3].rdata !== data)
      fail($sformatf("accesses behind another slave's wait states: read %h, expected %h",
                     replies[3].rdata, data));
    if (replies[5].error || replies[5].rdata !== values[1])
      fail($sformatf("DSP read behind another slave's wait states: %h", replies[5].rdata));

    // a leg whose far side is held in reset
    dsp_rst_n = 1'b0;
    #(20.0);
    reg_poll(HW_STATUS, 32'h3, 32'h1, 10, 1, "DSP leg in reset", data);
    expect_error(1'b0, LOOP_DELAY, 3'd2, "DSP read with dsp_rst_n low");
    expect_error(1'b1, LOOP_DELAY, 3'd2, "DSP write with dsp_rst_n low");
    expect_error(1'b0, CAP_BASE, 3'd2, "capture read with dsp_rst_n low");
    expect_error(1'b0, ACC_BASE, 3'd2, "accumulation read with dsp_rst_n low");
    reg_check(FREQ1, '1, values[2], "ORx read with dsp_rst_n low");
    reg_check(SCRATCH, '1, scratch, "local read with dsp_rst_n low");
    dsp_rst_n = 1'b1;
    dsp_reset_applied();
    legs_ready("after a held dsp_rst_n");
    orx_rst_n = 1'b0;
    #(20.0);
    reg_poll(HW_STATUS, 32'h3, 32'h2, 10, 1, "ORx leg in reset", data);
    expect_error(1'b0, FREQ1, 3'd2, "ORx read with orx_rst_n low");
    expect_error(1'b1, ORX_CTRL, 3'd2, "ORx write with orx_rst_n low");
    reg_check(LOOP_DELAY, '1, 32'h0, "DSP read with orx_rst_n low");
    orx_rst_n = 1'b1;
    legs_ready("after a held orx_rst_n");
    reg_check(FREQ1, '1, 32'h0, "FREQ1 after orx_rst_n");
  endtask

  // ---- capture errors and the cases around them ----
  task automatic test_capture_errors();
    word_t set[MAX_BASIS];
    word_t status;
    word_t data;
    int mark;
    int first_mark;
    int picks[$];
    bring_up();
    reg_write(ORX_CTRL, 32'h2);
    ready_mode = READY_HIGH;
    start_traffic(RX_RANDOM, 0);
    coef_moderate(set);
    commit_live(set, "coefficients with every tap");

    // discarded samples keep their place in the delay lines
    eq_window = 400;
    ready_mode = READY_LOW;
    wait_sent(rx_sent.size() + 80);
    ready_mode = READY_HIGH;
    wait_taken(lrn_taken + 200, "after the queue filled");
    reg_read(EQ_DROP_COUNT, data);
    if (data == 0 || longint'(data) != eq_skipped)
      fail($sformatf("EQ_DROP_COUNT %0d with %0d outputs discarded", data, eq_skipped));
    eq_window = 0;

    // arm held pending while the accumulator is busy
    reg_write(DSP_CTRL, 32'h1);
    reg_write(LOOP_DELAY, 32'd3600);
    write_reference(random_tones(16'h5000, 16'h5000));
    reg_write(DSP_IRQ, 32'hF);
    capture_arm();
    capture_start_aligned(first_mark);
    capture_wait_end(status);
    if (!status[CAP_DONE] || status[CAP_ERROR] || status[20:8] != 13'd4096)
      fail($sformatf("first capture: CAP_STATUS %h", status));
    image_capture(first_mark, CAPTURE_SAMPLES);
    reg_check(CAP_STATUS, 32'h1 << CAP_ACCUMULATING, 32'h1 << CAP_ACCUMULATING, "ACCUMULATING");
    reg_write(CAP_CTRL, 32'h1);
    reg_check(CAP_STATUS, 32'h3, 32'h1, "ARM_PENDING while accumulating");
    reg_write(CAP_START, 32'h1);
    repeat (200) @(posedge orx_clk);
    picks = '{0, 1, 100, 2000, 4095};
    check_capture_samples(first_mark, picks, "buffer while an arm is pending");
    accumulation_wait(accumulation_cycles(3600));
    model_accumulate(first_mark, 3600, ref_cfg);
    reg_poll(CAP_STATUS, 32'h3, 32'h2, 20, 2, "pending arm taken", status);
    if (status[CAP_DONE] || status[CAP_ERROR])
      fail($sformatf("CAP_STATUS %h: DONE and ERROR must be cleared by the arm", status));
    swap_buffers("capture with a pending arm");
    check_sums("capture accumulated while an arm was pending");

    // abort while armed, then while running
    reg_write(DSP_IRQ, 32'hF);
    reg_write(CAP_CTRL, 32'h2);
    expect_capture_error(3, "abort while armed", status);
    if (status[20:8] != 0)
      fail($sformatf("abort while armed: %0d samples written", status[20:8]));
    check_capture_stop(first_mark, 0, "abort while armed");
    check_not_accumulated("abort while armed");
    capture_arm();
    capture_start_aligned(mark);
    reg_poll(CAP_STATUS, 32'h1 << CAP_CAPTURING, 32'h1 << CAP_CAPTURING, 40, 2, "CAPTURING",
             status);
    wait_bus(100);
    reg_write(CAP_CTRL, 32'h2);
    expect_capture_error(3, "abort while running", status);
    if (status[20:8] == 0 || status[20:8] >= 13'd4096)
      fail($sformatf("abort while running: %0d samples written", status[20:8]));
    picks = '{0, 1, 2};
    check_capture_samples(mark, picks, "samples written before an abort");
    check_capture_stop(mark, int'(status[20:8]), "abort while running");
    check_not_accumulated("abort while running");

    // rx_valid low at the start delays the mark, then a gap ends the capture,
    // and the sample after the gap must not reach the buffer
    for (int position = 1000; position < 1002; position++) begin
      cap_image[position] = $urandom;
      reg_write(CAP_BASE + 16'(4 * position), cap_image[position]);
    end
    capture_arm();
    rx_run = 1'b0;
    repeat (4) @(posedge orx_clk);
    reg_write(CAP_START, 32'h1);
    repeat (40) @(posedge orx_clk);
    reg_check(ORX_STATUS, 32'h1, 32'h1, "start pending while rx_valid is low");
    reg_check(CAP_STATUS, 32'h7, 32'h2, "armed, not capturing, while rx_valid is low");
    mark = rx_sent.size();
    rx_gap_at = mark + 1000;
    rx_run = 1'b1;
    expect_capture_error(1, "gap in rx_valid", status);
    if (status[20:8] != 13'd1000)
      fail($sformatf("gap after 1000 samples: CAP_STATUS counts %0d written", status[20:8]));
    picks = '{0, 1};
    check_capture_samples(mark, picks, "capture with a late mark and a gap");
    check_capture_stop(mark, 1000, "gap in rx_valid");
    check_not_accumulated("gap in rx_valid");

    // a second marked sample
    capture_arm();
    capture_start_aligned(mark);
    wait_bus(60);
    reg_write(CAP_START, 32'h1);
    expect_capture_error(1, "second marked sample", status);
    check_capture_stop(mark, int'(status[20:8]), "second marked sample");
    check_not_accumulated("second marked sample");

    // orx_rst_n while running, then while armed
    capture_arm();
    capture_start_aligned(mark);
    wait_bus(60);
    pulse_orx_reset(ORX_RESET_MIN_NS);
    legs_ready("after orx_rst_n in a capture");
    reg_write(ORX_CTRL, 32'h2);
    expect_capture_error(2, "orx_rst_n during a capture", status);
    check_capture_stop(mark, int'(status[20:8]), "orx_rst_n during a capture");
    check_not_accumulated("orx_rst_n during a capture");
    capture_arm();
    pulse_orx_reset(ORX_RESET_MIN_NS);
    legs_ready("after orx_rst_n while armed");
    reg_write(ORX_CTRL, 32'h2);
    expect_capture_error(2, "orx_rst_n while armed", status);
    if (status[20:8] != 0)
      fail($sformatf("orx_rst_n while armed: %0d samples written", status[20:8]));
    check_capture_stop(first_mark, 0, "orx_rst_n while armed");
    check_not_accumulated("orx_rst_n while armed");

    // abort cancels a pending arm
    capture_arm();
    capture_start_aligned(mark);
    capture_wait_end(status);
    reg_write(CAP_CTRL, 32'h1);
    reg_check(CAP_STATUS, 32'h3, 32'h1, "ARM_PENDING before the abort");
    reg_write(CAP_CTRL, 32'h2);
    reg_check(CAP_STATUS, 32'h3, 32'h0, "pending arm cancelled by the abort");
    accumulation_wait(accumulation_cycles(3600));
    model_accumulate(mark, 3600, ref_cfg);
    wait_bus(20);
    reg_check(CAP_STATUS, 32'hF, 32'h0, "idle after the cancelled arm");
    reg_check(ACC_COUNT, 32'hFFFF, model_count, "ACC_COUNT after the cancelled arm");

    drain();
    check_delivered_all("capture errors");
  endtask

  // ---- tone generator ----
  task automatic test_tones();
    tone_cfg_t cfg;
    logic [31:0] new_freq;
    longint issued;
    longint completed;
    int mark;
    int offset;
    int second_offset;
    bring_up();
    cfg = random_tones(16'h9000, 16'h9000);
    write_tones(cfg);
    reg_write(ORX_CTRL, 32'h3);
    repeat (6) @(posedge orx_clk);
    if (tone_valid !== 1'b1)
      fail("tone_valid low with TONE_EN set");
    ready_mode = READY_HIGH;
    tone_log_on = 1'b1;
    start_traffic(RX_LOOPBACK, 0);

    capture_start_aligned(mark);
    repeat (1100) @(posedge orx_clk);
    offset = check_tones(mark, cfg, 1000, "first start");

    cfg.phase0 = $urandom;
    cfg.phase1 = $urandom;
    reg_write(PHASE0, cfg.phase0);
    reg_write(PHASE1, cfg.phase1);
    capture_start_aligned(mark);
    repeat (300) @(posedge orx_clk);
    second_offset = check_tones(mark, cfg, 250, "second start");
    if (second_offset != offset)
      fail($sformatf("start-to-tone latency changed from %0d to %0d edges", offset, second_offset));

    new_freq = $urandom;
    issued = orx_edge;
    reg_write(FREQ0, new_freq);
    completed = orx_edge;
    repeat (300) @(posedge orx_clk);
    if (second_offset >= 0)
      check_frequency_change(mark, second_offset, cfg, new_freq, issued, completed);

    tone_log_on = 1'b0;
    reg_write(ORX_CTRL, 32'h2);
    repeat (8) @(posedge orx_clk);
    if (tone_valid !== 1'b0)
      fail("tone_valid high after TONE_EN was cleared");
    drain();
    check_delivered_all("tones");
  endtask

  // ---- registers, coefficient commit and interrupts ----
  task automatic check_register_bits(logic [15:0] addr, word_t mask, string name);
    word_t value;
    value = $urandom;
    reg_write(addr, value);
    reg_check(addr, '1, value & mask, name);
    reg_write(addr, ~value);
    reg_check(addr, '1, ~value & mask, name);
    reg_write(addr, '0);
  endtask

  // Nothing beyond entry 63 is mapped, and the whole window is read only.
  // Accesses there must end with ERROR and leave entries 0 to 63 as they were.
  task automatic check_beyond_entries();
    word_t snapshot[256];
    word_t data;
    logic [15:0] addr;
    int changed;
    for (int position = 0; position < 256; position++)
      reg_read(ACC_BASE + 16'(4 * position), snapshot[position]);

    for (int block = 0; block < 16; block++) begin
      addr = ACC_BASE + 16'(1024 * block) + 16'(4 * $urandom_range(0, 255));
      if (block > 0)
        expect_error(1'b0, addr, 3'd2, $sformatf("read of %h beyond entry 63", addr));
      expect_error(1'b1, addr, 3'd2, $sformatf("write of %h in the accumulation window", addr));
    end
    expect_error(1'b0, ACC_BASE + 16'h0400, 3'd2, "read of the first word beyond entry 63");
    expect_error(1'b1, ACC_BASE + 16'h0400, 3'd2, "write of the first word beyond entry 63");
    expect_error(1'b0, 16'hBFFC, 3'd2, "read of the last word of the accumulation window");
    expect_error(1'b1, 16'hBFFC, 3'd2, "write of the last word of the accumulation window");

    changed = 0;
    for (int position = 0; position < 256; position++) begin
      reg_read(ACC_BASE + 16'(4 * position), data);
      if (data !== snapshot[position]) begin
        changed++;
        if (changed <= 4)
          fail($sformatf("accumulation entry %0d, word %0d: %h after the accesses, %h before",
                         position / 4, position % 4, data, snapshot[position]));
      end
    end
    if (changed > 4)
      fail($sformatf("%0d words of entries 0 to 63 changed by accesses beyond entry 63", changed));
  endtask

  task automatic test_registers();
    word_t set[MAX_BASIS];
    word_t data;
    word_t status;
    int mark;
    bring_up();
    check_local_defaults("after reset");
    check_orx_defaults("after reset");
    check_dsp_defaults("after reset");

    check_register_bits(SCRATCH, '1, "SCRATCH");
    check_register_bits(ORX_CTRL, 32'h3, "ORX_CTRL");
    check_register_bits(FREQ0, '1, "FREQ0");
    check_register_bits(PHASE0, '1, "PHASE0");
    check_register_bits(FREQ1, '1, "FREQ1");
    check_register_bits(PHASE1, '1, "PHASE1");
    check_register_bits(AMP, '1, "AMP");
    check_register_bits(ORX_IRQ_EN, 32'h1, "ORX_IRQ_EN");
    check_register_bits(DSP_CTRL, 32'h1, "DSP_CTRL");
    check_register_bits(LOOP_DELAY, 32'hFFF, "LOOP_DELAY");
    check_register_bits(REF_FREQ0, '1, "REF_FREQ0");
    check_register_bits(REF_PHASE0, '1, "REF_PHASE0");
    check_register_bits(REF_FREQ1, '1, "REF_FREQ1");
    check_register_bits(REF_PHASE1, '1, "REF_PHASE1");
    check_register_bits(REF_AMP, '1, "REF_AMP");
    check_register_bits(DSP_IRQ_EN, 32'hF, "DSP_IRQ_EN");
    for (int j = 0; j < 2 * taps; j++)
      check_register_bits(COEF_SHADOW + 16'(4 * j), '1, $sformatf("COEF_SHADOW[%0d]", j));
    reg_write(COEF_SHADOW, UNITY);
    reg_write(CAP_START, 32'h0);
    reg_check(CAP_START, '1, 32'h0, "CAP_START reads 0");
    reg_write(CAP_CTRL, 32'h0);
    reg_check(CAP_CTRL, '1, 32'h0, "CAP_CTRL reads 0");
    reg_check(CAP_STATUS, '1, 32'h0, "CAP_STATUS after writes of 0");

    // coefficient commits under traffic
    reg_write(ORX_CTRL, 32'h2);
    ready_mode = READY_HIGH;
    start_traffic(RX_RANDOM, 0);
    wait_taken(lrn_taken + 100, "before the commits");
    // the last round saturates most outputs
    for (int round = 0; round < 3; round++) begin
      if (round == 2) begin
        coef_full(set);
        rx_full_scale = 1'b1;
      end else begin
        coef_moderate(set);
      end
      reg_check(COEF_ACTIVE + 16'h4, '1, coef_cur[1], "COEF_ACTIVE[1] before the commit");
      commit_live(set, $sformatf("commit %0d", round));
    end
    rx_full_scale = 1'b0;

    // EQ_DROP
    eq_window = 300;
    ready_mode = READY_LOW;
    wait_sent(rx_sent.size() + 60);
    ready_mode = READY_HIGH;
    wait_taken(lrn_taken + 50, "after EQ drops");
    eq_window = 0;
    reg_check(DSP_IRQ, '1, 32'h1, "DSP_IRQ after EQ drops");
    reg_check(HW_STATUS, 32'hC, 32'h0, "HW_STATUS with DSP_IRQ_EN clear");
    if (irq !== 1'b0)
      fail("irq high with every interrupt disabled");
    reg_write(DSP_IRQ_EN, 32'h1);
    reg_poll(HW_STATUS, 32'h4, 32'h4, 10, 1, "DSP interrupt level", data);
    wait_bus(2);
    if (irq !== 1'b1)
      fail("irq low with EQ_DROP enabled");
    reg_write(DSP_IRQ, 32'hE);
    reg_check(DSP_IRQ, '1, 32'h1, "DSP_IRQ after writing 1 to clear bits");
    reg_write(DSP_IRQ, 32'h1);
    reg_check(DSP_IRQ, '1, 32'h0, "DSP_IRQ after clearing EQ_DROP");
    reg_poll(HW_STATUS, 32'h4, 32'h0, 10, 1, "DSP interrupt level clear", data);
    wait_bus(2);
    if (irq !== 1'b0)
      fail("irq high after EQ_DROP was cleared");
    reg_read(EQ_DROP_COUNT, data);
    if (longint'(data) != eq_skipped)
      fail($sformatf("EQ_DROP_COUNT %0d, %0d outputs discarded", data, eq_skipped));
    reg_write(EQ_DROP_COUNT, $urandom);
    reg_check(EQ_DROP_COUNT, '1, 32'h0, "EQ_DROP_COUNT after a write");

    // CAP_DONE, ACC_DONE and CAP_ERROR
    reg_write(DSP_IRQ_EN, 32'h8);
    reg_write(DSP_CTRL, 32'h1);
    reg_write(LOOP_DELAY, 32'd4090);
    write_reference(random_tones(16'h4000, 16'h4000));
    capture_arm();
    capture_start_aligned(mark);
    capture_wait_end(status);
    reg_poll(DSP_IRQ, 32'hF, 32'hA, 20, 20, "CAP_DONE and ACC_DONE", data);
    reg_poll(HW_STATUS, 32'h4, 32'h4, 10, 1, "ACC_DONE interrupt level", data);
    reg_write(DSP_IRQ, 32'h2);
    reg_check(DSP_IRQ, '1, 32'h8, "DSP_IRQ after clearing CAP_DONE");
    reg_write(DSP_IRQ, 32'h8);
    reg_check(DSP_IRQ, '1, 32'h0, "DSP_IRQ after clearing ACC_DONE");

    // the accumulation window beyond entry 63, with the short sums inactive
    model_accumulate(mark, 4090, ref_cfg);
    swap_buffers("before the accesses beyond entry 63");
    check_sums("short capture at D = 4090");
    check_beyond_entries();

    // CAP_ERROR by an abort
    reg_write(DSP_IRQ_EN, 32'h4);
    capture_arm();
    reg_write(CAP_CTRL, 32'h2);
    reg_poll(DSP_IRQ, 32'hF, 32'h4, 10, 2, "CAP_ERROR", data);
    reg_poll(HW_STATUS, 32'h4, 32'h4, 10, 1, "CAP_ERROR interrupt level", data);
    wait_bus(2);
    if (irq !== 1'b1)
      fail("irq low with CAP_ERROR enabled");
    reg_write(DSP_IRQ, 32'h4);
    reg_write(DSP_IRQ_EN, 32'h0);

    // RX_DROP through a DSP reset under traffic
    pulse_dsp_reset(DSP_RESET_MIN_NS);
    legs_ready("after dsp_rst_n");
    reg_read(RX_DROP_COUNT, data);
    if (data == 0)
      fail("RX_DROP_COUNT is 0 after samples met a FIFO in reset");
    reg_check(ORX_IRQ, '1, 32'h1, "ORX_IRQ.RX_DROP");
    reg_check(HW_STATUS, 32'h8, 32'h0, "HW_STATUS with ORX_IRQ_EN clear");
    reg_write(ORX_IRQ_EN, 32'h1);
    reg_poll(HW_STATUS, 32'h8, 32'h8, 10, 1, "ORx interrupt level", data);
    wait_bus(2);
    if (irq !== 1'b1)
      fail("irq low with RX_DROP enabled");
    reg_write(ORX_IRQ, 32'h0);
    reg_check(ORX_IRQ, '1, 32'h1, "ORX_IRQ after writing 0");
    reg_write(ORX_IRQ, 32'h1);
    reg_check(ORX_IRQ, '1, 32'h0, "ORX_IRQ after writing 1");
    reg_poll(HW_STATUS, 32'h8, 32'h0, 10, 1, "ORx interrupt level clear", data);
    wait_bus(2);
    if (irq !== 1'b0)
      fail("irq high after RX_DROP was cleared");
    reg_write(RX_DROP_COUNT, $urandom);
    reg_check(RX_DROP_COUNT, '1, 32'h0, "RX_DROP_COUNT after a write");
    wait_taken(lrn_taken + 100, "after the DSP reset");
    drain();
    check_delivered_all("registers");
  endtask

  // ---- test modes: the AHB domain on scan_clk and the resets bypassed ----
  // Every mode change parks scan_clk low for a period, changes the pins and
  // keeps scan_clk low for the 30 ns hold-off, which also covers the burst
  // window after scan_en falls.
  task automatic tester_pins(logic mode, logic enable);
    scan_clock_on = 1'b0;
    #(scan_period_ns);
    scan_mode = mode;
    scan_en = enable;
    bus_on_scan = mode;
    bus_clk = 1'b0;
    #(30.0);
  endtask

  // A local read placed at the next scan_clk edge after a reset pin changes
  task automatic check_bypass(logic [1:0] expected, string what);
    reply_t reply;
    ahb_single(1'b0, HW_STATUS, '0, 3'd2, reply);
    if (reply.lost || reply.error || reply.waits != 0)
      fail($sformatf("HW_STATUS read %s: waits %0d, error %b", what, reply.waits, reply.error));
    else if (reply.rdata[1:0] !== expected)
      fail($sformatf("HW_STATUS %s reads %h, expected legs in reset %b", what, reply.rdata,
                     expected));
  endtask

  task automatic test_test_mode();
    word_t scratch;
    bring_up();

    // Every domain enters the test modes in reset, because each clock still
    // gives a pulse or two with scan_en high. The tone and learner checks
    // stop until the domains are reset again in func.
    streams_live = 1'b0;
    @(posedge bus_clk);
    #(AHB_DRIVE_NS);
    ahb_hresetn = 1'b0;
    dsp_rst_n = 1'b0;
    orx_rst_n = 1'b0;
    #(20.0);

    // func to shift to capture, with no burst on the fast clocks
    scan_in = 8'($urandom);
    tester_pins(1'b1, 1'b1);
    tester_pins(1'b1, 1'b0);
    scan_clock_on = 1'b1;
    repeat (3) @(posedge bus_clk);
    #(AHB_DRIVE_NS);
    ahb_hresetn = 1'b1;

    // local transfers on scan_clk with both legs held in reset by their pins
    reg_check(HW_STATUS, 32'h3, 32'h3, "HW_STATUS in capture mode with both resets low");
    expect_error(1'b0, LOOP_DELAY, 3'd2, "DSP read in capture mode with dsp_rst_n low");
    expect_error(1'b1, FREQ0, 3'd2, "ORx write in capture mode with orx_rst_n low");
    scratch = $urandom;
    reg_write(SCRATCH, scratch);
    reg_check(SCRATCH, '1, scratch, "SCRATCH in capture mode");
    reg_check(ID, '1, {24'h4F5258, 8'(taps)}, "ID in capture mode");

    // the pins drive the resets directly
    @(negedge scan_clk);
    dsp_rst_n = 1'b1;
    check_bypass(2'b10, "after dsp_rst_n rose in capture mode");
    @(negedge scan_clk);
    orx_rst_n = 1'b1;
    check_bypass(2'b00, "after orx_rst_n rose in capture mode");
    @(negedge scan_clk);
    dsp_rst_n = 1'b0;
    orx_rst_n = 1'b0;
    check_bypass(2'b11, "after both resets fell in capture mode");

    // back to func through shift, then the fast domains leave reset there
    tester_pins(1'b1, 1'b1);
    scan_in = '0;
    tester_pins(1'b0, 1'b0);
    scan_clock_on = 1'b1;
    #(20.0);
    dsp_rst_n = 1'b1;
    orx_rst_n = 1'b1;
    dsp_reset_applied();
    streams_live = 1'b1;
    legs_ready("after the test modes");
    reg_check(SCRATCH, '1, scratch, "SCRATCH written on scan_clk, back in func");
    check_orx_defaults("after the test modes");
    check_dsp_defaults("after the test modes");
    reg_write(ORX_CTRL, 32'h2);
    ready_mode = READY_HIGH;
    start_traffic(RX_RANDOM, 0);
    wait_taken(lrn_taken + 200, "after the test modes");
    drain();
    check_delivered_all("test modes");
  endtask

  // Each test runs from its own process, which keeps every generated
  // coroutine small enough to compile quickly. A run may name several tests,
  // +test=A,B, which then run one after the other. The processes wait on an
  // index rather than the name, since Verilator emits a string literal in a
  // wait expression as broken C++.
  string test_names[] = '{"workload", "capacity", "capture", "stall", "resets", "reset_sweep", "ahb",
                          "capture_errors", "tones", "registers", "long_capture",
                          "test_mode", "status_sweep"};
  string test_list[$];
  int    test_now = -1;

  function automatic int test_index(string name);
    foreach (test_names[index])
      if (test_names[index] == name)
        return index;
    return -1;
  endfunction

  initial begin
    int index;
    index = test_index("workload");
    wait (test_now == index);
    test_workload();
    test_now = -1;
  end

  initial begin
    int index;
    index = test_index("capacity");
    wait (test_now == index);
    test_capacity();
    test_now = -1;
  end

  initial begin
    int index;
    index = test_index("capture");
    wait (test_now == index);
    test_capture();
    test_now = -1;
  end

  initial begin
    int index;
    index = test_index("stall");
    wait (test_now == index);
    test_stall();
    test_now = -1;
  end

  initial begin
    int index;
    index = test_index("resets");
    wait (test_now == index);
    test_resets();
    test_now = -1;
  end

  initial begin
    int index;
    index = test_index("reset_sweep");
    wait (test_now == index);
    test_reset_sweep();
    test_now = -1;
  end

  initial begin
    int index;
    index = test_index("ahb");
    wait (test_now == index);
    test_ahb();
    test_now = -1;
  end

  initial begin
    int index;
    index = test_index("capture_errors");
    wait (test_now == index);
    test_capture_errors();
    test_now = -1;
  end

  initial begin
    int index;
    index = test_index("tones");
    wait (test_now == index);
    test_tones();
    test_now = -1;
  end

  initial begin
    int index;
    index = test_index("long_capture");
    wait (test_now == index);
    test_long_capture();
    test_now = -1;
  end

  initial begin
    int index;
    index = test_index("registers");
    wait (test_now == index);
    test_registers();
    test_now = -1;
  end

  initial begin
    int index;
    index = test_index("test_mode");
    wait (test_now == index);
    test_test_mode();
    test_now = -1;
  end

  initial begin
    int index;
    index = test_index("status_sweep");
    wait (test_now == index);
    test_status_sweep();
    test_now = -1;
  end

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin : main
    real watchdog_us;
    int  first;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("orx_ns=%f", orx_period_ns));
    void'($value$plusargs("period_ns=%f", dsp_period_ns));
    void'($urandom(seed));
    watchdog_us = 200.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));

    fork
      begin
        #($urandom_range(0, 999) * 0.001);
        forever #(dsp_period_ns / 2.0) dsp_clk = ~dsp_clk;
      end
      begin
        #($urandom_range(0, 1999) * 0.001);
        forever #(orx_period_ns / 2.0) orx_clk = ~orx_clk;
      end
      begin
        #($urandom_range(0, 3999) * 0.001);
        forever begin
          #(hclk_period_ns / 2.0);
          hclk = ~hclk;
          if (!bus_on_scan) begin
            bus_clk = hclk;
            if (hclk)
              bus_rise_time = $realtime;
          end
        end
      end
      begin
        #($urandom_range(0, 9999) * 0.001);
        forever begin
          wait (scan_clock_on);
          scan_clk = 1'b1;
          if (bus_on_scan) begin
            bus_clk = 1'b1;
            bus_rise_time = $realtime;
          end
          #(scan_period_ns / 2.0);
          scan_clk = 1'b0;
          if (bus_on_scan)
            bus_clk = 1'b0;
          #(scan_period_ns / 2.0);
        end
      end
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.1f us", test_name, watchdog_us));
        finish_run();
      end
    join_none

    $display("test %s, seed %0d, dsp_clk %0.4f ns, orx_clk %0.4f ns", test_name, seed,
             dsp_period_ns, orx_period_ns);
    first = 0;
    for (int last = 0; last <= test_name.len(); last++) begin
      if (last == test_name.len() || test_name[last] == ",") begin
        test_list.push_back(test_name.substr(first, last - 1));
        first = last + 1;
      end
    end
    foreach (test_list[position]) begin
      if (test_index(test_list[position]) < 0) begin
        fail($sformatf("unknown test %s", test_list[position]));
        finish_run();
      end
    end

    foreach (test_list[position]) begin
      test_now = test_index(test_list[position]);
      wait (test_now < 0);
    end
    finish_run();
  end

endmodule
