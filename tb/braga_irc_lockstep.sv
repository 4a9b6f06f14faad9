`timescale 1ns/1ps

`ifndef CASE_DIR
`define CASE_DIR "tests/cases/"
`endif

module braga_irc_lockstep;

  localparam int MAX_IN = 16384;
  localparam int MAX_CFG = 4096;
  localparam int TILE_BEATS = 12;
  localparam int OUT_BEATS = 8;
  localparam int SLOT_TILES = 420;
  localparam real RESET_MIN_NS = 100.0;
  localparam longint CORE_HALF_PS = 3759;
  localparam longint CFG_HALF_PS = 12500;
  localparam longint EDGE_CLEAR_PS = 150;
  localparam int STUCK_CYCLES = 80000;
  localparam int MISMATCH_MAX = 10;

  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CTRL = 16'h0004;
  localparam logic [15:0] A_STATUS = 16'h0008;
  localparam logic [15:0] A_ERRORS = 16'h000C;
  localparam logic [15:0] A_BIST_CTRL = 16'h0010;
  localparam logic [15:0] A_BIST_STATUS = 16'h0014;
  localparam logic [15:0] A_LOAD = 16'h0018;
  localparam logic [15:0] A_FIRST = 16'h001C;
  localparam logic [15:0] A_TABLE = 16'h1000;
  localparam logic [31:0] CTRL_RESET = 32'h00000022;

  // clocks
  logic clk_core;
  logic clk_cfg;
  longint cfg_phase_ps;
  longint core_cycle;
  longint cfg_cycle;

  // shared inputs
  logic        rst_core_n;
  logic        rst_cfg_n;
  logic        smp_valid;
  logic [95:0] smp_data;
  logic [11:0] smp_tag;
  logic        sym_ready;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;

  // register port, one master per design
  logic        ref_cfg_req;
  logic        ref_cfg_we;
  logic [15:0] ref_cfg_addr;
  logic [31:0] ref_cfg_wdata;
  logic        dut_cfg_req;
  logic        dut_cfg_we;
  logic [15:0] dut_cfg_addr;
  logic [31:0] dut_cfg_wdata;

  // outputs of release 1.2 (ref) and of the RTL under test (dut)
  wire        ref_smp_ready;
  wire        ref_sym_valid;
  wire [63:0] ref_sym_data;
  wire [11:0] ref_sym_tag;
  wire        ref_cfg_ack;
  wire [31:0] ref_cfg_rdata;
  wire [7:0]  ref_scan_out;
  wire        dut_smp_ready;
  wire        dut_sym_valid;
  wire [63:0] dut_sym_data;
  wire [11:0] dut_sym_tag;
  wire        dut_cfg_ack;
  wire [31:0] dut_cfg_rdata;
  wire [7:0]  dut_scan_out;

  r12_braga_irc u_ref (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_cfg_n),
    .smp_valid  (smp_valid),
    .smp_ready  (ref_smp_ready),
    .smp_data   (smp_data),
    .smp_tag    (smp_tag),
    .sym_valid  (ref_sym_valid),
    .sym_ready  (sym_ready),
    .sym_data   (ref_sym_data),
    .sym_tag    (ref_sym_tag),
    .cfg_req    (ref_cfg_req),
    .cfg_we     (ref_cfg_we),
    .cfg_addr   (ref_cfg_addr),
    .cfg_wdata  (ref_cfg_wdata),
    .cfg_ack    (ref_cfg_ack),
    .cfg_rdata  (ref_cfg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (ref_scan_out)
  );

  braga_irc u_dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_cfg_n),
    .smp_valid  (smp_valid),
    .smp_ready  (dut_smp_ready),
    .smp_data   (smp_data),
    .smp_tag    (smp_tag),
    .sym_valid  (dut_sym_valid),
    .sym_ready  (sym_ready),
    .sym_data   (dut_sym_data),
    .sym_tag    (dut_sym_tag),
    .cfg_req    (dut_cfg_req),
    .cfg_we     (dut_cfg_we),
    .cfg_addr   (dut_cfg_addr),
    .cfg_wdata  (dut_cfg_wdata),
    .cfg_ack    (dut_cfg_ack),
    .cfg_rdata  (dut_cfg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (dut_scan_out)
  );

  string run_name;
  string run_kind;
  int seed;
  int errors;
  int mismatches;
  longint core_compared;
  longint cfg_compared;
  string first_mismatch;

  // clk_core toggles every 3.759 ns from time 0, clk_cfg every 12.5 ns from its phase, so that
  // the two drift against each other
  initial begin
    clk_core = 1'b0;
    forever begin
      #3.759;
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_cfg = 1'b0;
    cfg_phase_ps = 3100;
    void'($value$plusargs("cfg_phase_ps=%d", cfg_phase_ps));
    #(real'(cfg_phase_ps) / 1000.0);
    forever begin
      clk_cfg = ~clk_cfg;
      #12.5;
    end
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_cfg) cfg_cycle <= cfg_cycle + 1;

  // comparison, each port at the falling edge of the clock that it is timed to

  task automatic mismatch(string port, logic [63:0] ref_value, logic [63:0] dut_value);
    string text;
    mismatches++;
    text = $sformatf("%s differs at t=%0.3fns clk_core cycle %0d: release 1.2 %0h, under test %0h", port, $realtime,
                     core_cycle, ref_value, dut_value);
    if (mismatches == 1) first_mismatch = text;
    if (mismatches <= MISMATCH_MAX) $display("LOCKSTEP MISMATCH %s", text);
  endtask

  always @(negedge clk_core) begin
    core_compared++;
    if (dut_smp_ready !== ref_smp_ready) mismatch("smp_ready", 64'(ref_smp_ready), 64'(dut_smp_ready));
    if (dut_sym_valid !== ref_sym_valid) mismatch("sym_valid", 64'(ref_sym_valid), 64'(dut_sym_valid));
    if (dut_sym_data !== ref_sym_data) mismatch("sym_data", ref_sym_data, dut_sym_data);
    if (dut_sym_tag !== ref_sym_tag) mismatch("sym_tag", 64'(ref_sym_tag), 64'(dut_sym_tag));
    if (dut_scan_out !== ref_scan_out) mismatch("scan_out", 64'(ref_scan_out), 64'(dut_scan_out));
  end

  // cfg_ack and cfg_rdata are compared by the register port masters
  always @(negedge clk_cfg) begin
    if (dut_scan_out !== ref_scan_out) mismatch("scan_out", 64'(ref_scan_out), 64'(dut_scan_out));
  end

  function automatic bit chance(int per_mille);
    return $urandom_range(999) < per_mille;
  endfunction

  task automatic fail(string message);
    errors++;
    $display("LOCKSTEP ERROR %s t=%0.3fns: %s", run_name, $realtime, message);
  endtask

  task automatic note(string message);
    $display("note %s t=%0.3fns cycle %0d: %s", run_name, $realtime, core_cycle, message);
  endtask

  // stimulus changes only where no clock edge is near, so that neither copy sees a race
  function automatic bit near_edge();
    longint now;
    longint core_phase;
    longint cfg_phase;
    now = longint'($realtime * 1000.0);
    core_phase = now % CORE_HALF_PS;
    if (core_phase < EDGE_CLEAR_PS || core_phase > CORE_HALF_PS - EDGE_CLEAR_PS) return 1'b1;
    if (now + CFG_HALF_PS < cfg_phase_ps) return 1'b0;
    cfg_phase = (now + CFG_HALF_PS - cfg_phase_ps) % CFG_HALF_PS;
    return cfg_phase < EDGE_CLEAR_PS || cfg_phase > CFG_HALF_PS - EDGE_CLEAR_PS;
  endfunction

  task automatic clear_of_edges();
    while (near_edge()) #(0.05);
  endtask

  // case files

  logic [108:0] in_file [MAX_IN];
  logic [32:0]  cfg_file [MAX_CFG];

  logic [107:0] beats [$];
  logic [15:0]  setup_addr [$];
  logic [31:0]  setup_data [$];
  int           write_line [$];
  logic [15:0]  write_addr [$];
  logic [31:0]  write_data [$];
  string        meta_text [string];
  int           case_out_beats;

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(string name, output bit ok);
    string dir;
    string path;
    string line;
    string key;
    string rest;
    int fd;
    int split;
    ok = 1'b0;
    dir = {`CASE_DIR, name, "/"};
    beats.delete();
    setup_addr.delete();
    setup_data.delete();
    write_line.delete();
    write_addr.delete();
    write_data.delete();
    meta_text.delete();

    path = {dir, "in.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("missing %s", path));
      return;
    end
    for (int i = 0; i < MAX_IN; i++) in_file[i] = {1'b1, 108'd0};
    $readmemh(path, in_file);
    for (int i = 0; i < MAX_IN && in_file[i][108] == 1'b0; i++) beats.push_back(in_file[i][107:0]);

    path = {dir, "cfg.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("missing %s", path));
      return;
    end
    for (int i = 0; i < MAX_CFG; i++) cfg_file[i] = {1'b1, 32'd0};
    $readmemh(path, cfg_file);
    for (int i = 0; i + 1 < MAX_CFG && cfg_file[i][32] == 1'b0 && cfg_file[i + 1][32] == 1'b0; i += 2) begin
      setup_addr.push_back(cfg_file[i][15:0]);
      setup_data.push_back(cfg_file[i + 1][31:0]);
    end

    path = {dir, "writes.hex"};
    if (file_exists(path)) begin
      for (int i = 0; i < MAX_CFG; i++) cfg_file[i] = {1'b1, 32'd0};
      $readmemh(path, cfg_file);
      for (int i = 0; i + 2 < MAX_CFG && cfg_file[i][32] == 1'b0; i += 3) begin
        write_line.push_back(int'(cfg_file[i][31:0]));
        write_addr.push_back(cfg_file[i + 1][15:0]);
        write_data.push_back(cfg_file[i + 2][31:0]);
      end
    end

    path = {dir, "meta.txt"};
    if (!file_exists(path)) begin
      fail($sformatf("missing %s", path));
      return;
    end
    fd = $fopen(path, "r");
    while ($fgets(line, fd) > 0) begin
      split = 0;
      while (split < line.len() && line[split] != " ") split++;
      if (split >= line.len()) continue;
      key = line.substr(0, split - 1);
      rest = line.substr(split + 1, line.len() - 1);
      meta_text[key] = rest;
    end
    $fclose(fd);
    case_out_beats = meta_int("out_beats", -1);

    if (beats.size() == 0 || setup_addr.size() == 0 || case_out_beats < 0) begin
      fail($sformatf("%s: %0d beats, %0d configuration writes, out_beats %0d", name, beats.size(), setup_addr.size(),
                     case_out_beats));
      return;
    end
    ok = 1'b1;
  endtask

  function automatic int meta_int(string key, int missing);
    int value;
    if (!meta_text.exists(key)) return missing;
    if ($sscanf(meta_text[key], "%d", value) != 1) return missing;
    return value;
  endfunction

  function automatic logic [63:0] meta_pair(string key);
    logic [15:0] addr;
    logic [31:0] data;
    if (!meta_text.exists(key)) return '0;
    if ($sscanf(meta_text[key], "%h %h", addr, data) != 2) return '0;
    return {addr, 16'd0, data};
  endfunction

  // register port masters: one queue of operations, one master per design, each operation started for both together

  typedef struct packed {
    logic        we;
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] serial;
  } cfg_op_t;

  cfg_op_t     op_queue [$];
  cfg_op_t     op_now;
  int          op_state;
  int          op_serial;
  int          op_done_serial;
  logic [31:0] op_rdata [int];
  int          op_back_to_back;
  int          op_idle_left;
  longint      ops_done;
  longint      cfg_retries;

  // per transfer
  bit          ref_acked;
  bit          dut_acked;
  bit          op_blocked;
  logic [31:0] dut_value;
  int          early_epoch;
  bit          early_in_reset;
  bit          rdata_apart;
  int          realign_idle;

  longint      blocked_reads;
  longint      early_acks;
  longint      early_reset_reads;

  task automatic drive_cfg(bit to_ref, bit to_dut, logic req, logic we, logic [15:0] addr, logic [31:0] data);
    if (to_ref) {ref_cfg_req, ref_cfg_we, ref_cfg_addr, ref_cfg_wdata} = {req, we, addr, data};
    if (to_dut) {dut_cfg_req, dut_cfg_we, dut_cfg_addr, dut_cfg_wdata} = {req, we, addr, data};
  endtask

  task automatic scramble_cfg(bit to_ref, bit to_dut);
    drive_cfg(to_ref, to_dut, 1'b0, 1'($urandom), 16'($urandom), $urandom);
  endtask

  task automatic start_op();
    op_now = op_queue.pop_front();
    drive_cfg(1'b1, 1'b1, 1'b1, op_now.we, op_now.addr, op_now.we ? op_now.data : 32'($urandom));
    ref_acked = 1'b0;
    dut_acked = 1'b0;
    op_blocked = 1'b0;
    op_state = 1;
  endtask

  function automatic bit is_table_read(cfg_op_t op);
    return !op.we && op.addr[15:11] == A_TABLE[15:11] && op.addr[1:0] == 2'b00;
  endfunction

  function automatic int cfg_push(logic we, logic [15:0] addr, logic [31:0] data);
    op_serial++;
    op_queue.push_back({we, addr, data, 32'(op_serial)});
    return op_serial;
  endfunction

  task automatic cfg_wait(int serial);
    while (op_done_serial < serial) @(negedge clk_cfg);
  endtask

  task automatic cfg_write(logic [15:0] addr, logic [31:0] data);
    cfg_wait(cfg_push(1'b1, addr, data));
  endtask

  task automatic cfg_read(logic [15:0] addr, output logic [31:0] data);
    int serial;
    serial = cfg_push(1'b0, addr, 32'd0);
    cfg_wait(serial);
    data = op_rdata.exists(serial) ? op_rdata[serial] : 32'd0;
  endtask

  task automatic cfg_idle();
    while (op_queue.size() != 0 || op_state != 0) @(negedge clk_cfg);
  endtask

  // release 1.2's table read waiting for the input's lookup
  always @(negedge clk_core) begin
    if (op_state == 1 && u_ref.u_regs.access_active === 1'b1 && u_ref.u_regs.access_blocked === 1'b1) begin
      if (!op_blocked) blocked_reads++;
      op_blocked = 1'b1;
    end
  end

  function automatic bit ref_idle();
    return u_ref.u_regs.req_level === 1'b0 && u_ref.u_regs.cfg_ack_q === 1'b0 && u_ref.u_regs.ack_sync === 1'b0 &&
           u_ref.u_regs.access_active === 1'b0 && u_ref.u_regs.ack_level === 1'b0;
  endfunction

  // a table read that waited for a lookup in release 1.2 may be acknowledged earlier under test
  always @(negedge clk_cfg) begin
    bit ref_now;
    bit dut_now;
    bit early;
    cfg_compared++;
    ref_now = op_state == 1 && !ref_acked && ref_cfg_ack === 1'b1;
    dut_now = op_state == 1 && !dut_acked && dut_cfg_ack === 1'b1;
    early = op_state == 1 && (dut_acked || dut_now) && !ref_acked && !(dut_now && ref_now) && rst_cfg_n === 1'b1;

    // comparison
    if (dut_now && ref_now) rdata_apart = 1'b0;
    if (early) begin
      if (dut_now) begin
        dut_value = dut_cfg_rdata;
        if (op_blocked && is_table_read(op_now)) begin
          early_acks++;
          early_epoch = core_epoch;
          early_in_reset = rst_core_n !== 1'b1;
        end else begin
          mismatch("cfg_ack", 64'(ref_cfg_ack), 64'(dut_cfg_ack));
        end
      end else begin
        if (dut_cfg_ack !== 1'b0) mismatch("cfg_ack", 64'(ref_cfg_ack), 64'(dut_cfg_ack));
        if (dut_cfg_rdata !== dut_value) mismatch("cfg_rdata held since the early acknowledge", 64'(dut_value),
                                                  64'(dut_cfg_rdata));
      end
      if (ref_now) begin
        rdata_apart = 1'b0;
        if (dut_cfg_rdata !== ref_cfg_rdata) begin
          // core reset between the reads
          if ((core_epoch != early_epoch || early_in_reset) && ref_cfg_rdata === 32'd0) begin
            early_reset_reads++;
            rdata_apart = 1'b1;
            note($sformatf("table read %0h acknowledged before a core reset with %0h, in release 1.2 after it with 0",
                           op_now.addr, dut_cfg_rdata));
          end else begin
            mismatch("cfg_rdata", 64'(ref_cfg_rdata), 64'(dut_cfg_rdata));
          end
        end
      end
    end else begin
      if (dut_cfg_ack !== ref_cfg_ack) mismatch("cfg_ack", 64'(ref_cfg_ack), 64'(dut_cfg_ack));
      if (!rdata_apart && dut_cfg_rdata !== ref_cfg_rdata) mismatch("cfg_rdata", 64'(ref_cfg_rdata), 64'(dut_cfg_rdata));
    end

    // states: 0 idle, 1 request held, 2 the cycle after a joint acknowledge, 3 waiting for both
    // designs to be idle after acknowledges apart
    if (rst_cfg_n !== 1'b1) begin
      if (op_state == 1) begin
        op_queue.push_front(op_now);
        cfg_retries++;
        op_state = is_table_read(op_now) ? 3 : 0;
      end else if (op_state != 3) begin
        op_state = 0;
      end
      rdata_apart = 1'b0;
      realign_idle = 0;
      scramble_cfg(1'b1, 1'b1);
    end else begin
      case (op_state)
        0: begin
          if (op_idle_left > 0) op_idle_left--;
          if (op_idle_left == 0 && op_queue.size() != 0) begin
            start_op();
          end else begin
            scramble_cfg(1'b1, 1'b1);
          end
        end
        1: begin
          if (ref_acked) scramble_cfg(1'b1, 1'b0);
          if (dut_acked) scramble_cfg(1'b0, 1'b1);
          if (ref_now) begin
            ref_acked = 1'b1;
            op_rdata[int'(op_now.serial)] = ref_cfg_rdata;
          end
          if (dut_now) dut_acked = 1'b1;
          if (ref_acked && dut_acked) begin
            op_done_serial = int'(op_now.serial);
            ops_done++;
            op_state = ref_now && dut_now ? 2 : 3;
            realign_idle = 0;
          end
        end
        2: begin
          if (op_queue.size() != 0 && chance(op_back_to_back)) begin
            start_op();
          end else begin
            scramble_cfg(1'b1, 1'b1);
            op_idle_left = chance(300) ? $urandom_range(1, 6) : 0;
            op_state = 0;
          end
        end
        default: begin
          scramble_cfg(1'b1, 1'b1);
          realign_idle = ref_idle() ? realign_idle + 1 : 0;
          if (realign_idle >= 3) begin
            op_idle_left = 0;
            op_state = 0;
          end
        end
      endcase
    end
  end

  // sample source

  int     core_epoch;
  int     gap_per_mille;
  int     withdraw_per_mille;
  bit     accepted_now;
  longint beats_taken;
  longint stuck_events;

  task automatic scramble_sample();
    smp_data = {$urandom, $urandom, $urandom};
    smp_tag = 12'($urandom);
  endtask

  always @(posedge clk_core) begin
    accepted_now = smp_valid === 1'b1 && ref_smp_ready === 1'b1;
    if (accepted_now) beats_taken++;
  end

  // Offers one beat until it is taken; returns without it on a core reset or a long stall.
  task automatic offer_beat(logic [107:0] beat, output bit taken);
    int epoch;
    longint start;
    epoch = core_epoch;
    taken = 1'b0;
    while (gap_per_mille > 0 && chance(gap_per_mille)) begin
      smp_valid = 1'b0;
      scramble_sample();
      @(negedge clk_core);
      if (core_epoch != epoch) return;
    end
    smp_valid = 1'b1;
    {smp_tag, smp_data} = beat;
    start = core_cycle;
    forever begin
      @(negedge clk_core);
      if (accepted_now) begin
        taken = 1'b1;
        smp_valid = 1'b0;
        scramble_sample();
        return;
      end
      if (core_epoch != epoch) return;
      if (core_cycle - start > STUCK_CYCLES) begin
        stuck_events++;
        note("no beat taken for a long stall, configuration written again");
        return;
      end
      if (withdraw_per_mille > 0 && chance(withdraw_per_mille)) begin
        smp_valid = 1'b0;
        scramble_sample();
        @(negedge clk_core);
        smp_valid = 1'b1;
        {smp_tag, smp_data} = beat;
      end
    end
  endtask

  // symbol sink: runs of ready and stall, with a rare long stall

  int     stall_per_mille;
  int     long_stall_per_mille;
  int     sink_left;
  longint ref_beats_out;
  longint dut_beats_out;
  bit     record_done;
  longint ref_done [$];
  longint dut_done [$];

  always @(negedge clk_core) scan_in = 8'($urandom);

  always @(negedge clk_core) begin
    if (sink_left > 0) begin
      sink_left--;
    end else if (stall_per_mille == 0) begin
      sym_ready = 1'b1;
    end else if (chance(stall_per_mille)) begin
      sym_ready = 1'b0;
      sink_left = chance(long_stall_per_mille) ? $urandom_range(200, 3000) : $urandom_range(0, 24);
    end else begin
      sym_ready = 1'b1;
      sink_left = $urandom_range(0, 40);
    end
  end

  always @(posedge clk_core) begin
    if (ref_sym_valid === 1'b1 && sym_ready === 1'b1) begin
      ref_beats_out++;
      if (record_done && ref_beats_out % OUT_BEATS == 0) ref_done.push_back(core_cycle);
    end
    if (dut_sym_valid === 1'b1 && sym_ready === 1'b1) begin
      dut_beats_out++;
      if (record_done && dut_beats_out % OUT_BEATS == 0) dut_done.push_back(core_cycle);
    end
  end

  // resets, asynchronous to both clocks and clear of their edges

  longint core_resets;
  longint cfg_resets;
  longint both_resets;
  longint bist_starts;
  longint clears;
  longint reads;
  longint tag_streams;
  bit     disturb_on;
  logic [31:0] ctrl_now;

  task automatic core_reset_pulse(real length);
    clear_of_edges();
    rst_core_n = 1'b0;
    core_epoch++;
    ctrl_now = CTRL_RESET;
    #(length);
    clear_of_edges();
    rst_core_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(real length);
    clear_of_edges();
    rst_cfg_n = 1'b0;
    #(length);
    clear_of_edges();
    rst_cfg_n = 1'b1;
  endtask

  function automatic real reset_length();
    if (chance(400)) return RESET_MIN_NS;
    return RESET_MIN_NS + real'($urandom_range(0, 400000)) / 1000.0;
  endfunction

  // both pins low together for a while, asserted and released in either order
  task automatic both_reset_pulse();
    real core_delay;
    real cfg_delay;
    real core_length;
    real cfg_length;
    core_delay = chance(300) ? 0.0 : real'($urandom_range(0, 60000)) / 1000.0;
    cfg_delay = chance(300) ? 0.0 : real'($urandom_range(0, 60000)) / 1000.0;
    core_length = reset_length();
    cfg_length = reset_length();
    if (chance(300)) begin
      core_delay = 0.0;
      cfg_delay = 0.0;
      core_length = RESET_MIN_NS;
      cfg_length = RESET_MIN_NS;
    end
    fork
      begin
        #(core_delay);
        core_reset_pulse(core_length);
      end
      begin
        #(cfg_delay);
        cfg_reset_pulse(cfg_length);
      end
    join
  endtask

  task automatic wait_core_out_of_reset();
    while (rst_core_n !== 1'b1) @(negedge clk_core);
    repeat (4) @(negedge clk_core);
  endtask

  // configuration of a case: every write with enable 0, then CTRL with enable set
  task automatic setup_case(logic [31:0] ctrl_flip);
    logic [31:0] ctrl;
    int serial;
    int epoch;
    forever begin
      wait_core_out_of_reset();
      epoch = core_epoch;
      ctrl = CTRL_RESET ^ ctrl_flip;
      foreach (setup_addr[i]) begin
        logic [31:0] data;
        data = setup_data[i];
        if (setup_addr[i] == A_CTRL) begin
          data = data ^ ctrl_flip;
          ctrl = data;
          data = data & ~32'h101;
        end
        serial = cfg_push(1'b1, setup_addr[i], data);
      end
      ctrl = (ctrl & ~32'h100) | 32'd1;
      serial = cfg_push(1'b1, A_CTRL, ctrl);
      cfg_wait(serial);
      if (core_epoch == epoch) begin
        ctrl_now = ctrl;
        return;
      end
    end
  endtask

  logic [15:0] all_addresses [14] = '{A_ID, A_CTRL, A_STATUS, A_ERRORS, A_BIST_CTRL, A_BIST_STATUS, A_LOAD, A_FIRST,
                                    16'h0020, 16'h0002, 16'h0FFC, 16'h1801, 16'h1FFC, 16'hFFFC};

  // every register and table entry read once, so that cfg_rdata shows the register state
  task automatic read_all();
    int serial;
    foreach (all_addresses[i]) serial = cfg_push(1'b0, all_addresses[i], 32'd0);
    for (int s = 0; s < 2; s++)
      for (int t = 0; t < 256; t++) serial = cfg_push(1'b0, A_TABLE + 16'(4 * (256 * s + t)), 32'd0);
    cfg_wait(serial);
  endtask

  function automatic logic [15:0] random_address();
    case ($urandom_range(0, 9))
      0, 1: return A_STATUS;
      2: return A_ERRORS;
      3: return A_BIST_STATUS;
      4: return A_CTRL;
      5: return A_LOAD;
      6: return A_FIRST;
      7: return A_ID;
      8: return 16'($urandom);
      default: return A_TABLE + 16'(4 * $urandom_range(0, 511));
    endcase
  endfunction

  // any address but CTRL and BIST_CTRL, so that a random write neither stops the input nor starts BIST
  function automatic logic [15:0] random_write_address();
    case ($urandom_range(0, 6))
      0: return A_LOAD;
      1: return A_FIRST;
      2: return A_ERRORS;
      3: return A_STATUS;
      4: return 16'h0020 + 16'(4 * $urandom_range(0, 1000));
      default: return A_TABLE + 16'(4 * $urandom_range(0, 511));
    endcase
  endfunction

  task automatic wait_out_beats(longint target, int limit);
    longint start;
    start = core_cycle;
    while (ref_beats_out < target && core_cycle - start < limit) @(negedge clk_core);
  endtask

  task automatic wait_drained(int quiet);
    longint last;
    int still;
    still = 0;
    last = ref_beats_out;
    while (still < quiet) begin
      @(negedge clk_core);
      if (ref_beats_out != last || ref_sym_valid === 1'b1) begin
        still = 0;
        last = ref_beats_out;
      end else begin
        still++;
      end
    end
  endtask

  // BIST from the register port, waiting for done
  task automatic run_bist();
    logic [31:0] status;
    cfg_write(A_BIST_CTRL, 32'd1);
    status = 32'd0;
    while (status[0] == 1'b0) begin
      repeat (500) @(negedge clk_core);
      cfg_read(A_BIST_STATUS, status);
    end
  endtask

  // one pass over a case's beats, with its own writes and history clear
  task automatic send_pass(logic [31:0] ctrl_flip, bit stress);
    int clear_beat;
    int clear_wait;
    logic [63:0] clear_op;
    logic [63:0] window_op;
    int window_beat;
    int write_index;
    int line;
    int epoch;
    longint base_out;
    bit taken;

    clear_beat = meta_int("clear_before_beat", -1);
    clear_wait = meta_int("clear_after_out_beats", -1);
    clear_op = meta_pair("clear_write");
    window_op = meta_pair("alt_write");
    if (meta_text.exists("alt_load")) window_op = {A_LOAD, 16'd0, 32'(meta_int("alt_load", 8))};
    window_beat = window_op != '0 ? TILE_BEATS * $urandom_range(1, beats.size() / TILE_BEATS - 1) : -1;
    write_index = 0;
    base_out = ref_beats_out;
    line = 0;
    epoch = core_epoch;

    while (line < beats.size()) begin
      if (core_epoch != epoch) begin
        setup_case(ctrl_flip);
        epoch = core_epoch;
        base_out = ref_beats_out;
        line = (line + TILE_BEATS - 1) / TILE_BEATS * TILE_BEATS;
        continue;
      end

      // writes of the case before their line, with no beat offered until the acknowledge
      while (write_index < write_line.size() && write_line[write_index] <= line) begin
        cfg_write(write_addr[write_index],
                  write_addr[write_index] == A_CTRL ? write_data[write_index] ^ ctrl_flip : write_data[write_index]);
        write_index++;
      end
      if (line == clear_beat && clear_op != '0) begin
        if (line % TILE_BEATS == 0 && clear_wait > 0) wait_out_beats(base_out + clear_wait, 20000);
        cfg_write(clear_op[63:48], clear_op[31:0] ^ ctrl_flip);
        clears++;
      end
      if (line == window_beat) void'(cfg_push(1'b1, window_op[63:48], window_op[31:0] ^ ctrl_flip));

      // stress: a lost beat now and then, and a partial tile left for the BIST time-out
      if (stress && line % TILE_BEATS != 0 && chance(1)) begin
        line++;
        continue;
      end
      if (stress && line % TILE_BEATS == 5 && chance(2)) begin
        void'(cfg_push(1'b1, A_BIST_CTRL, 32'd1));
        bist_starts++;
        repeat ($urandom_range(260, 600)) @(negedge clk_core);
        line = (line + TILE_BEATS - 1) / TILE_BEATS * TILE_BEATS;
        continue;
      end

      offer_beat(beats[line], taken);
      if (taken) begin
        line++;
      end else if (core_epoch == epoch) begin
        setup_case(ctrl_flip);
      end
    end
    smp_valid = 1'b0;
  endtask

  // a case as the testbench sequences it: reruns with fb_en inverted, repeats, BIST and a core reset
  task automatic run_case(string name);
    bit ok;
    real ref_interval;
    real dut_interval;
    load_case(name, ok);
    if (!ok) return;
    if (name == "workload") begin
      gap_per_mille = 0;
      withdraw_per_mille = 0;
      stall_per_mille = 0;
      sink_left = 0;
      sym_ready = 1'b1;
      record_done = 1'b1;
    end
    setup_case(32'd0);
    send_pass(32'd0, 1'b0);
    wait_drained(3000);
    record_done = 1'b0;

    if (name == "workload") begin
      if (ref_done.size() != meta_int("tiles", -1) || dut_done.size() != ref_done.size()) begin
        fail($sformatf("workload: %0d tiles out of release 1.2, %0d under test, %0d expected", ref_done.size(),
                       dut_done.size(), meta_int("tiles", -1)));
      end else begin
        ref_interval = real'(ref_done[ref_done.size() - 1] - ref_done[SLOT_TILES - 1]) / (ref_done.size() - SLOT_TILES);
        dut_interval = real'(dut_done[dut_done.size() - 1] - dut_done[SLOT_TILES - 1]) / (dut_done.size() - SLOT_TILES);
        $display("LOCKSTEP INTERVAL workload mean tile interval release 1.2 %0.3f cycles, under test %0.3f cycles",
                 ref_interval, dut_interval);
        if (ref_interval != dut_interval) fail("the mean tile intervals differ");
      end
    end

    if (meta_int("alt_rerun", 0) == 1) begin
      #(2.3);
      core_reset_pulse(RESET_MIN_NS);
      core_resets++;
      setup_case(32'h2);
      send_pass(32'h2, 1'b0);
      wait_drained(3000);
    end
    if (meta_int("alt_repeat", 0) == 1) begin
      send_pass(32'd0, 1'b0);
      wait_drained(3000);
      run_bist();
      bist_starts++;
      send_pass(32'd0, 1'b0);
      wait_drained(3000);
      #(1.7);
      core_reset_pulse(RESET_MIN_NS);
      core_resets++;
      setup_case(32'd0);
      send_pass(32'd0, 1'b0);
      wait_drained(3000);
    end
  endtask

  // random resets, BIST starts, history clears, register writes and reads under traffic
  task automatic disturb();
    int pick;
    while (disturb_on) begin
      repeat ($urandom_range(200, 6000)) @(negedge clk_core);
      if (!disturb_on) break;
      #(real'($urandom_range(300, 3400)) / 1000.0);
      pick = $urandom_range(0, 99);
      if (pick < 34 && chance(500)) begin
        repeat ($urandom_range(1, 3)) begin
          if (chance(300)) void'(cfg_push(1'b1, random_write_address(), $urandom));
          else void'(cfg_push(1'b0, random_address(), 32'd0));
        end
        #(real'($urandom_range(0, 300000)) / 1000.0);
      end
      if (pick < 12) begin
        core_reset_pulse(reset_length());
        core_resets++;
      end else if (pick < 24) begin
        cfg_reset_pulse(reset_length());
        cfg_resets++;
      end else if (pick < 34) begin
        both_reset_pulse();
        both_resets++;
      end else if (pick < 36) begin
        void'(cfg_push(1'b1, A_BIST_CTRL, 32'd1));
        bist_starts++;
      end else if (pick < 50) begin
        void'(cfg_push(1'b1, A_CTRL, ctrl_now | 32'h100));
        clears++;
      end else if (pick < 55) begin
        void'(cfg_push(1'b1, A_ERRORS, chance(500) ? 32'h00FFFFFF : 32'(1 << $urandom_range(0, 23))));
      end else if (pick < 60) begin
        ctrl_now = {ctrl_now[31:7], 3'($urandom), ctrl_now[3:2], 1'($urandom), ctrl_now[0]};
        void'(cfg_push(1'b1, A_CTRL, ctrl_now));
      end else if (pick < 64) begin
        void'(cfg_push(1'b1, A_LOAD, chance(200) ? 32'($urandom) : 32'($urandom_range(0, 400))));
      end else if (pick < 68) begin
        void'(cfg_push(1'b1, A_FIRST, chance(200) ? $urandom : 32'($urandom_range(0, 16'h3F3F))));
      end else if (pick < 72) begin
        void'(cfg_push(1'b1, A_TABLE + 16'(4 * $urandom_range(0, 511)), $urandom));
      end else if (pick < 76) begin
        void'(cfg_push(1'b1, A_CTRL, ctrl_now & ~32'd1));
        repeat ($urandom_range(100, 3000)) @(negedge clk_core);
        void'(cfg_push(1'b1, A_CTRL, ctrl_now));
      end else if (pick < 80) begin
        void'(cfg_push(1'b1, 16'($urandom), $urandom));
      end else if (pick < 90) begin
        repeat ($urandom_range(1, 6)) begin
          void'(cfg_push(1'b0, random_address(), 32'd0));
          reads++;
        end
      end else begin
        table_reads($urandom_range(2, 8));
      end
      if (pick < 34 && chance(500)) void'(cfg_push(1'b0, random_address(), 32'd0));
      if (chance(150)) stall_per_mille = $urandom_range(0, 600);
      if (chance(100)) gap_per_mille = $urandom_range(0, 500);
    end
  endtask

  task automatic table_reads(int count);
    repeat (count) begin
      void'(cfg_push(1'b0, A_TABLE + 16'(4 * $urandom_range(0, 511)), 32'd0));
      reads++;
    end
  endtask

  // a new tag on every beat, so that every beat looks up the table
  task automatic tag_stream(int length);
    int saved_gap;
    int epoch;
    logic [11:0] tag;
    bit taken;
    saved_gap = gap_per_mille;
    gap_per_mille = chance(500) ? 0 : $urandom_range(1, 300);
    epoch = core_epoch;
    tag = 12'($urandom);
    tag_streams++;
    note($sformatf("tag-change stream of %0d beats", length));
    for (int i = 0; i < length && core_epoch == epoch; i++) begin
      if (i % 16 == 0 && op_queue.size() < 4) table_reads($urandom_range(1, 3));
      tag = tag + 12'($urandom_range(1, 4095));
      offer_beat({tag, $urandom, $urandom, $urandom}, taken);
      if (!taken) break;
    end
    smp_valid = 1'b0;
    gap_per_mille = saved_gap;
  endtask

  task automatic run_stress(longint budget);
    string names [$] = '{"short", "mixed", "errors", "noisefree", "histclear", "fbwindow", "loadwindow", "directed",
                         "loadzero", "freshmix", "clearfresh", "firstwindow", "freshafter", "qam64"};
    string name;
    bit ok;
    int flip;
    int epoch;
    disturb_on = 1'b1;
    fork
      disturb();
    join_none
    while (core_cycle < budget) begin
      name = names[$urandom_range(0, names.size() - 1)];
      load_case(name, ok);
      if (!ok) break;
      flip = chance(500) ? 32'h2 : 32'd0;
      note($sformatf("stress pass over %s", name));
      setup_case(flip);
      if (chance(400)) begin
        epoch = core_epoch;
        tag_stream($urandom_range(20, 300));
        if (core_epoch != epoch) setup_case(flip);
      end
      send_pass(flip, 1'b1);
    end
    disturb_on = 1'b0;
    stall_per_mille = 0;
    wait_core_out_of_reset();
    while (rst_cfg_n !== 1'b1) @(negedge clk_core);
    repeat (8000) @(negedge clk_core);
    cfg_idle();
    wait_drained(3000);
  endtask

  initial begin
    longint budget;
    longint watchdog;
    errors = 0;
    mismatches = 0;
    core_compared = 0;
    cfg_compared = 0;
    first_mismatch = "";
    core_cycle = 0;
    cfg_cycle = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    run_name = "none";
    run_kind = "case";
    void'($value$plusargs("case=%s", run_name));
    if ($test$plusargs("stress")) run_kind = "stress";
    budget = 200000;
    void'($value$plusargs("cycles=%d", budget));
    watchdog = run_kind == "stress" ? 2 * budget + 400000 : 2000000;
    void'($value$plusargs("watchdog=%d", watchdog));

    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    smp_valid = 1'b0;
    scramble_sample();
    sym_ready = 1'b1;
    scramble_cfg(1'b1, 1'b1);
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'($urandom);
    op_state = 0;
    op_serial = 0;
    op_done_serial = 0;
    op_idle_left = 0;
    op_back_to_back = 500;
    op_blocked = 1'b0;
    rdata_apart = 1'b0;
    blocked_reads = 0;
    early_acks = 0;
    early_reset_reads = 0;
    tag_streams = 0;
    core_epoch = 0;
    gap_per_mille = 250;
    withdraw_per_mille = 20;
    stall_per_mille = 300;
    long_stall_per_mille = 20;
    sink_left = 0;
    record_done = 1'b0;
    ctrl_now = CTRL_RESET;

    fork
      begin
        while (core_cycle < watchdog) @(negedge clk_core);
        fail($sformatf("watchdog: the run did not end within %0d clk_core cycles", watchdog));
        finish_run();
      end
    join_none

    // both resets from before the first clock edge
    #1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    #(4 * 25.0 + 37.3);
    rst_cfg_n = 1'b1;
    #(21.7);
    rst_core_n = 1'b1;

    if (run_kind == "stress") run_stress(budget);
    else run_case(run_name);
    read_all();
    cfg_idle();
    repeat (20) @(negedge clk_core);
    finish_run();
  end

  task automatic finish_run();
    string what;
    what = $sformatf("%s %s seed %0d: %0d clk_core and %0d clk_cfg cycles compared, %0d beats in, %0d beats out, %0d register transfers (%0d retried), %0d core, %0d cfg and %0d joint resets, %0d BIST starts, %0d history clears, %0d stalls, %0d tag-change streams, %0d table reads waited in release 1.2, %0d earlier acknowledges allowed (%0d across a core reset)",
                     run_kind, run_name, seed, core_compared, cfg_compared, beats_taken, ref_beats_out, ops_done,
                     cfg_retries, core_resets, cfg_resets, both_resets, bist_starts, clears, stuck_events, tag_streams,
                     blocked_reads, early_acks, early_reset_reads);
    if (ref_beats_out != dut_beats_out) fail($sformatf("%0d beats out of release 1.2, %0d under test", ref_beats_out, dut_beats_out));
    if (core_compared == 0 || cfg_compared == 0 || beats_taken == 0 || ref_beats_out == 0)
      fail("nothing was compared or transferred");
    if (mismatches == 0 && errors == 0) begin
      $display("LOCKSTEP RUN PASS %s", what);
    end else begin
      if (mismatches != 0) $display("first mismatch: %s", first_mismatch);
      $display("LOCKSTEP RUN FAIL %s, %0d mismatches, %0d errors", what, mismatches, errors);
    end
    if (mismatches != 0 || errors != 0) $fatal(1, "lockstep run failed");
    $finish;
  endtask

endmodule
