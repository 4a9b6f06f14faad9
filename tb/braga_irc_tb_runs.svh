  task automatic send_case(bench_case c, bit swap = 1'b0);
    if (c.clean) send_tiles(c, 0, c.tiles, 1'b0, swap);
    else send_raw(c, swap);
  endtask

  // A case whose meta.txt holds alt_rerun 1 runs a second time after a core reset with
  // CTRL.fb_en inverted, and is then expected as out_alt.hex. The cases run calls this for
  // each case folder.
  task automatic send_case_both(bench_case c);
    setup_case(c);
    send_case(c);
    wait_drained(5000, $sformatf("%s as out.hex", c.name));
    if (!c.meta.exists("alt_rerun") || c.meta["alt_rerun"] == 0) return;
    if (c.alts.size() != c.outs.size()) begin
      fail($sformatf("%s: alt_rerun 1 without an out_alt.hex of %0d beats", c.name, c.outs.size()));
      return;
    end
    #(2.3);
    core_reset(RESET_MIN_NS);
    setup_case(c, 1'b0, 0, 32'h2);
    send_case(c, 1'b1);
    wait_drained(5000, $sformatf("%s with fb_en inverted, as out_alt.hex", c.name));
  endtask

  // cycles from a lane's coefficient load to its release, seen by the probes
  task automatic report_lane_hold();
    if (braga_irc_tb_probe::design_probes == 0) begin
      note("lane hold not measured, since the probes are not bound in (tb/probe_bench.tcl binds them)");
      return;
    end
    for (int lane = 0; lane < 3; lane++) begin
      int count;
      count = braga_irc_tb_probe::lane_holds[lane];
      if (count == 0) begin
        fail($sformatf("lane %0d took no tile", lane));
        continue;
      end
      $display("figure lane%0d_hold_cycles min %0d mean %0.1f max %0d, %0d tiles", lane,
               braga_irc_tb_probe::lane_hold_min[lane], real'(braga_irc_tb_probe::lane_hold_sum[lane]) / count,
               braga_irc_tb_probe::lane_hold_max[lane], count);
    end
  endtask

  task automatic wait_input_stalled(int quiet, int limit, string what);
    int low;
    longint start;
    low = 0;
    start = core_cycle;
    while (low < quiet) begin
      @(posedge clk_core);
      if (smp_ready_seen === 1'b0) low++;
      else low = 0;
      if (core_cycle - start > limit) begin
        fail($sformatf("%s: input never stalled within %0d cycles", what, limit));
        return;
      end
    end
  endtask

  // sustained peak workload
  task automatic run_workload();
    bench_case c;
    longint span;
    longint interval;
    longint window;
    longint window_max;
    int steady;
    load_case("workload", c);
    require_clean(c);
    if (c.tiles < SLOT_TILES + 60) begin
      fail($sformatf("workload has %0d tiles, too few for a steady state after the first slot", c.tiles));
      return;
    end
    setup_case(c);
    record_done = 1'b1;
    send_tiles(c, 0, c.tiles);
    wait_drained(5000, "workload");
    record_done = 1'b0;
    if (done_cycle.size() != c.tiles) begin
      fail($sformatf("workload: %0d of %0d tiles completed", done_cycle.size(), c.tiles));
      return;
    end

    // steady state after the first slot's fill
    steady = c.tiles - SLOT_TILES;
    span = done_cycle[c.tiles - 1] - done_cycle[SLOT_TILES - 1];
    interval = (span + steady - 1) / steady;
    $display("FIGURE tile_interval_cycles %0d", interval);
    if (interval > 96) fail($sformatf("mean tile interval %0d cycles, more than 96", interval));

    // solver pace, every 30 tiles in steady state
    window_max = 0;
    for (int i = SLOT_TILES - 1; i + 30 < c.tiles; i++) begin
      window = done_cycle[i + 30] - done_cycle[i];
      if (window > window_max) window_max = window;
    end
    note($sformatf("steady state: %0d tiles in %0d cycles, slowest 30 tiles took %0d cycles", steady, span,
                   window_max));
    if (window_max > 30 * 90 + 45)
      fail($sformatf("30 tiles took %0d cycles in steady state, more than 30 x 90 + 45", window_max));
    report_lane_hold();
    check_rest(c.tiles, "workload");
  endtask

  // one tile at a time into an empty block
  task automatic run_latency();
    bench_case s;
    bench_case w;
    load_case("short", s);
    load_case("workload", w);
    require_clean(s);
    require_clean(w);
    setup_case(s);
    latency_on = 1'b1;
    for (int t = 0; t < s.tiles; t++) begin
      send_tiles(s, t, 1);
      wait_drained(2000, "latency short");
      idle_cycles(20);
    end
    check_rest(s.tiles, "latency short");
    #(13.3);
    core_reset(RESET_MIN_NS);
    setup_case(w);
    for (int t = 0; t < 12 && t < w.tiles; t++) begin
      send_tiles(w, t, 1);
      wait_drained(2000, "latency workload");
      idle_cycles(20);
    end
    latency_on = 1'b0;
    note($sformatf("latency over %0d tiles: %0d to %0d cycles", latency_count, latency_min, latency_max));
    if (latency_count != s.tiles + (w.tiles < 12 ? w.tiles : 12))
      fail($sformatf("latency measured on %0d tiles only", latency_count));
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_max > 400) fail($sformatf("worst latency %0d cycles, more than 400", latency_max));
  endtask

  // unpaired tiles with gaps and stalls
  task automatic run_mixed();
    bench_case c;
    load_case("mixed", c);
    setup_case(c);
    drive_gap_pct = 35;
    sym_stall_pct = 35;
    send_case(c);
    wait_drained(5000, "mixed random");
    check_rest(c.outs.size() / OUT_BEATS, "mixed random");

    #(7.7);
    core_reset(RESET_MIN_NS);
    setup_case(c);
    drive_gap_pct = 10;
    sym_stall_pct = 0;
    sym_burst = 1'b1;
    send_case(c);
    wait_drained(5000, "mixed bursts");
    sym_burst = 1'b0;
    drive_gap_pct = 0;
    check_rest(c.outs.size() / OUT_BEATS, "mixed bursts");
  endtask

  // symbol port held until the block is full, then released
  task automatic run_backpressure();
    bench_case c;
    logic [31:0] status;
    int count;
    load_case("workload", c);
    require_clean(c);
    count = c.tiles < 120 ? c.tiles : 120;
    setup_case(c);

    sym_hold = 1'b1;
    send_tiles(c, 0, count);
    wait_input_stalled(1500, 30000, "first hold");
    note($sformatf("first hold: %0d tiles taken before the input stalled", beats_accepted / TILE_BEATS));
    if (beats_accepted % TILE_BEATS != 0) fail("input stalled inside a tile");
    if (beats_accepted / TILE_BEATS < 32)
      fail($sformatf("only %0d tiles taken with the output held, fewer than 32", beats_accepted / TILE_BEATS));
    if (sym_valid_seen !== 1'b1) fail("sym_valid low with the output held and tiles done");
    cfg_read(A_STATUS, status);
    if ((status & (STATUS_BUSY | STATUS_BLOCKED)) !== (STATUS_BUSY | STATUS_BLOCKED))
      fail($sformatf("STATUS %08h with the block full, busy and input_blocked expected", status));
    if (status[15:0] !== 16'd0) fail($sformatf("STATUS.tiles_out %0d with the output held", status[15:0]));

    // trickle, one beat in about twelve cycles
    sym_stall_pct = 92;
    sym_hold = 1'b0;
    idle_cycles(2500);
    sym_hold = 1'b1;
    sym_stall_pct = 0;
    wait_input_stalled(1500, 30000, "second hold");
    sym_hold = 1'b0;
    sym_burst = 1'b1;
    idle_cycles(2000);
    sym_burst = 1'b0;
    sym_hold = 1'b1;
    wait_input_stalled(1500, 30000, "third hold");
    sym_hold = 1'b0;
    wait_drained(5000, "backpressure");
    check_rest(count, "backpressure");
  endtask

  task automatic run_errors();
    bench_case c;
    logic [31:0] errs;
    logic [31:0] expected;
    load_case("errors", c);
    setup_case(c);
    send_raw(c);
    wait_drained(5000, "errors");
    if (!c.meta.exists("tag_drops") || !c.meta.exists("index_drops")) begin
      fail("errors: meta.txt lacks tag_drops or index_drops");
      return;
    end
    expected = {8'd0, c.meta.exists("timeout_drops") ? 8'(c.meta["timeout_drops"]) : 8'd0,
                8'(c.meta["index_drops"]), 8'(c.meta["tag_drops"])};
    cfg_read(A_ERRORS, errs);
    if (errs !== expected) fail($sformatf("ERRORS %08h after the errors case, expected %08h", errs, expected));
    cfg_expect(A_STATUS, 32'(c.outs.size() / OUT_BEATS), 32'h0003FFFF, "errors STATUS");
  endtask

  task automatic run_noisefree();
    bench_case c;
    logic [31:0] ctrl;
    load_case("noisefree", c);
    setup_case(c);
    send_case(c);
    wait_drained(5000, "noisefree after reset");
    cfg_read(A_CTRL, ctrl);
    cfg_write(A_CTRL, ctrl | 32'h100);
    idle_cycles(50);
    send_case(c);
    wait_drained(5000, "noisefree after history clear");
    check_rest(2 * c.outs.size() / OUT_BEATS, "noisefree");
  endtask

  // directed cases of the review's solver findings and 64-QAM traffic, each after a core reset
  // and with both feedback settings
  task automatic run_cases();
    string names [3] = '{"directed", "loadzero", "qam64"};
    foreach (names[i]) begin
      bench_case c;
      if (i > 0) begin
        #(2.3);
        core_reset(RESET_MIN_NS);
      end
      load_case(names[i], c);
      send_case_both(c);
      check_rest(c.outs.size() / OUT_BEATS, names[i]);
    end
  endtask

  // register map

  logic [4:0] table_model [512];

  task automatic check_table(string what, int stride = 1);
    cfg_op_t ops [$];
    logic [31:0] rdata [$];
    for (int s = 0; s < 2; s++)
      for (int t = 0; t < 256; t++)
        if ((t < 210 && t % stride == 0) || t % 9 == 0 || t == 255) ops.push_back({1'b0, table_addr(s, t), 32'd0});
    cfg_run(ops, rdata);
    foreach (ops[i]) begin
      int entry;
      logic [31:0] expected;
      entry = (ops[i].addr - A_TABLE) / 4;
      expected = (entry % 256 < 210) ? 32'(table_model[entry]) : 32'd0;
      if (i < rdata.size() && rdata[i] !== expected)
        fail($sformatf("%s: table %04h reads %08h, expected %08h", what, ops[i].addr, rdata[i], expected));
    end
  endtask

  task automatic fill_table(int seed);
    cfg_op_t ops [$];
    logic [31:0] rdata [$];
    for (int s = 0; s < 2; s++)
      for (int t = 0; t < 210; t++) begin
        int entry;
        logic [31:0] data;
        entry = 256 * s + t;
        table_model[entry] = 5'((entry * 7 + seed * 13 + (entry >> 5)) % 32);
        data = {27'($urandom()), table_model[entry]};
        ops.push_back({1'b1, table_addr(s, t), data});
      end
    cfg_run(ops, rdata);
  endtask

  task automatic clear_table_model();
    for (int i = 0; i < 512; i++) table_model[i] = 5'd0;
  endtask

  task automatic check_registers(logic [31:0] ctrl, logic [31:0] status, logic [31:0] errs, logic [31:0] load,
                                 string what);
    cfg_expect(A_ID, ID_VALUE, '1, what);
    cfg_expect(A_CTRL, ctrl, '1, what);
    cfg_expect(A_STATUS, status, '1, what);
    cfg_expect(A_ERRORS, errs, '1, what);
    cfg_expect(A_BIST_CTRL, 32'd0, '1, what);
    cfg_expect(A_BIST_STATUS, 32'd0, '1, what);
    cfg_expect(A_LOAD, load, '1, what);
  endtask

  task automatic regs_map();
    logic [15:0] unlisted [$];
    clear_table_model();
    check_registers(CTRL_RESET, STATUS_RESET, 32'd0, LOAD_RESET, "reset values");
    check_table("reset values");

    // read-only and write-only
    cfg_write(A_ID, 32'hFFFFFFFF);
    cfg_write(A_STATUS, 32'hFFFFFFFF);
    cfg_write(A_BIST_STATUS, 32'hFFFFFFFF);
    cfg_write(A_BIST_CTRL, 32'hFFFFFFFE);
    cfg_write(A_ERRORS, 32'hFFFFFFFF);
    check_registers(CTRL_RESET, STATUS_RESET, 32'd0, LOAD_RESET, "read-only writes");

    // read-write fields
    cfg_write(A_LOAD, 32'hFFFFFFFF);
    cfg_expect(A_LOAD, 32'h0000FFFF, '1, "LOAD all ones");
    cfg_write(A_LOAD, 32'hA5A50000);
    cfg_expect(A_LOAD, 32'h00000000, '1, "LOAD upper half");
    cfg_write(A_CTRL, 32'hFFFFFEFE);
    cfg_expect(A_CTRL, 32'h00000072, '1, "CTRL all ones but enable and hist_clear");
    cfg_write(A_CTRL, 32'h00000100);
    cfg_expect(A_CTRL, 32'h00000000, '1, "CTRL hist_clear alone");
    cfg_write(A_CTRL, 32'h00000051);
    cfg_expect(A_CTRL, 32'h00000051, '1, "CTRL k 5, enable");
    cfg_expect(A_STATUS, 32'd0, '1, "STATUS with enable 1");
    cfg_write(A_TABLE, 32'hFFFFFFFF);
    table_model[0] = 5'h1F;
    cfg_expect(A_TABLE, 32'h0000001F, '1, "TABLE all ones");

    // table contents, and addresses that are not listed written over them
    fill_table(1);
    unlisted = '{16'h0001, 16'h0002, 16'h0003, 16'h0006, 16'h001C, 16'h0020, 16'h0040, 16'h0100, 16'h0800,
                 16'h0FFC, 16'h1001, 16'h1002, 16'h1348, 16'h13A0, 16'h13FC, 16'h1748, 16'h17FC, 16'h1800,
                 16'h1C00, 16'h2000, 16'h2004, 16'h4004, 16'h8000, 16'h8004, 16'h8018, 16'h9000,
                 16'h9004, 16'hF000, 16'hFFFC, 16'hFFFF};
    foreach (unlisted[i]) cfg_write(unlisted[i], 32'hFFFFFFFF);
    foreach (unlisted[i]) cfg_expect(unlisted[i], 32'd0, '1, "unlisted address");
    check_registers(32'h00000051, 32'd0, 32'd0, 32'd0, "after unlisted writes");
    check_table("pattern 1 after unlisted writes");

    // every entry cleared the same way, so a sample will do
    #(3.3);
    core_reset(RESET_MIN_NS);
    clear_table_model();
    check_registers(CTRL_RESET, STATUS_RESET, 32'd0, LOAD_RESET, "after core reset");
    check_table("after core reset", 7);
  endtask

  // drop counters, RW1C and saturation, with made-up tiles that give no output
  task automatic regs_errors();
    longint base;
    cfg_write(A_CTRL, CTRL_RESET | 32'd1);
    base = beats_accepted;
    for (int n = 0; n < 5; n++) push_made_beat(12'h007, n);
    for (int n = 0; n < 4; n++) push_made_beat(12'h008, n);
    for (int n = 0; n < 12; n++) push_made_beat(12'h1E7, n);
    for (int n = 0; n < 24; n++) push_made_beat(12'h0E8, n);
    for (int n = 0; n < 3; n++) push_made_beat(12'h0F0, n);
    for (int n = 0; n < 12; n++) push_made_beat(12'h0F1, n);
    wait_accepted(base + 60, "made-up drops");
    idle_cycles(5);
    cfg_expect(A_ERRORS, 32'h00000503, '1, "drop counts");
    cfg_expect(A_STATUS, 32'd0, '1, "STATUS after drops");
    cfg_write(A_ERRORS, 32'hFF000000);
    cfg_expect(A_ERRORS, 32'h00000503, '1, "ERRORS write to unused bits");
    cfg_write(A_ERRORS, 32'h00000000);
    cfg_expect(A_ERRORS, 32'h00000503, '1, "ERRORS write of 0");
    cfg_write(A_ERRORS, 32'h00000080);
    cfg_expect(A_ERRORS, 32'h00000500, '1, "ERRORS clear of tag_drops");
    cfg_write(A_ERRORS, 32'h00000400);
    cfg_expect(A_ERRORS, 32'h00000000, '1, "ERRORS clear of index_drops");

    // saturation
    base = beats_accepted;
    for (int n = 0; n < 300; n++) push_made_beat(n % 2 ? 12'h005 : 12'h006, n);
    for (int n = 0; n < 12; n++) push_made_beat(12'h0E9, n);
    for (int t = 0; t < 260; t++)
      for (int n = 0; n < 12; n++) push_made_beat(12'h1FA, n);
    wait_accepted(base + 312 + 260 * 12, "saturation", 40000);
    idle_cycles(5);
    cfg_expect(A_ERRORS, 32'h0000FFFF, '1, "saturated counters");
    cfg_write(A_ERRORS, 32'h00010101);
    cfg_expect(A_ERRORS, 32'h00000000, '1, "ERRORS clear of all fields");
    cfg_expect(A_STATUS, 32'd0, '1, "STATUS after saturation");
  endtask

  // CTRL.enable cleared inside a tile
  task automatic regs_enable();
    bench_case c;
    longint base;
    logic [31:0] ctrl;
    int id;
    load_case("short", c);
    require_clean(c);
    #(5.1);
    core_reset(RESET_MIN_NS);
    setup_case(c);
    cfg_read(A_CTRL, ctrl);
    base = beats_accepted;
    send_tiles(c, 0, 2);
    id = next_tile_id++;
    exp_q.push_back(make_exp(c, 2, id, 1'b0));
    push_beats(c, 2, 0, 5, id);
    wait_accepted(base + 29, "enable, before the write");
    cfg_write(A_CTRL, ctrl & ~32'd1);
    push_beats(c, 2, 5, 7, id);
    send_tiles(c, 3, 1);
    wait_accepted(base + 36, "enable, rest of the open tile");
    idle_cycles(1000);
    if (beats_accepted != base + 36) fail("a beat was taken after enable was cleared at a tile boundary");
    cfg_expect(A_STATUS, STATUS_BLOCKED | STATUS_BUSY, STATUS_BLOCKED, "STATUS with enable 0");
    cfg_write(A_CTRL, ctrl);
    wait_drained(3000, "enable set again");

    // a tag change with enable 0 opens a tile that must complete
    base = beats_accepted;
    for (int n = 0; n < 5; n++) push_made_beat(12'h0DC, n);
    wait_accepted(base + 5, "made-up tile before disable");
    cfg_write(A_CTRL, ctrl & ~32'd1);
    for (int n = 0; n < 12; n++) push_made_beat(12'h0DD, n);
    wait_accepted(base + 17, "tile opened by a tag change with enable 0");
    send_tiles(c, 4, 1);
    idle_cycles(500);
    if (beats_accepted != base + 17) fail("a beat was taken after the tile opened with enable 0 completed");
    cfg_expect(A_ERRORS, 32'h00000201, '1, "ERRORS after the tag change with enable 0");
    cfg_write(A_CTRL, ctrl);
    wait_drained(3000, "enable set again");
    cfg_write(A_ERRORS, 32'h00FFFFFF);
  endtask

  // feedback switched under traffic, history cleared under traffic
  task automatic regs_window();
    bench_case c;
    logic [31:0] ctrl;
    logic [31:0] changed;
    bit repeats;
    load_case("fbwindow", c);
    require_clean(c);
    if (c.alts.size() != c.outs.size()) begin
      fail("fbwindow has no out_alt.hex of its size");
      return;
    end
    repeats = case_repeats(c);
    #(9.9);
    core_reset(RESET_MIN_NS);
    setup_case(c);
    cfg_read(A_CTRL, ctrl);
    for (int pass = 0; pass < 2; pass++) begin
      longint base;
      window_on = 1'b1;
      window_switched = 1'b0;
      window_req_time = 1.0e18;
      window_ack_time = 1.0e18;
      window_new_tiles = 0;
      window_old_tiles = 0;
      base = beats_accepted;

      // each write lands inside an open tile, with the input held there
      drive_hold_at = base + TILE_BEATS * (c.tiles / 3) + 5;
      send_tiles(c, 0, c.tiles, 1'b1, pass == 1);
      wait_accepted(drive_hold_at, "fbwindow first third");
      changed = ctrl ^ 32'h2;
      window_req_time = $realtime;
      cfg_write(A_CTRL, changed);
      window_ack_time = cfg_last_ack_time;
      drive_hold_at = base + TILE_BEATS * (c.tiles / 2) + 7;
      wait_accepted(drive_hold_at, "fbwindow half");

      // neither shows while the tiles repeat no index
      if (!repeats) begin
        changed = (changed & ~32'h70) | 32'h50;
        cfg_write(A_CTRL, changed | 32'h100);
        cfg_write(A_CTRL, changed | 32'h100);
      end
      drive_hold_at = -1;
      if (drive_q.size() == 0) fail("fbwindow ran dry before its CTRL writes ended");
      wait_drained(5000, "fbwindow");
      window_on = 1'b0;
      note($sformatf("fbwindow pass %0d: %0d tiles with the old setting, %0d with the new", pass,
                     window_old_tiles, window_new_tiles));
      if (window_new_tiles == 0 || window_old_tiles == 0) fail("fbwindow: the switch was not seen under traffic");
      ctrl = changed;
      cfg_write(A_CTRL, ctrl | 32'h100);
      idle_cycles(50);
    end
    if (repeats) note("fbwindow repeats an index, so k and history clears were not changed under it");
  endtask

  // LOAD written under traffic, first with the input held inside a tile and then running
  task automatic regs_load();
    bench_case c;
    logic [31:0] load [2];
    load_case("loadwindow", c);
    require_clean(c);
    if (c.alts.size() != c.outs.size() || !c.meta.exists("alt_load")) begin
      fail("loadwindow has no out_alt.hex of its size or no alt_load");
      return;
    end
    #(6.7);
    core_reset(RESET_MIN_NS);
    setup_case(c);
    cfg_read(A_LOAD, load[0]);
    load[1] = 32'(c.meta["alt_load"]);
    for (int pass = 0; pass < 2; pass++) begin
      longint base;
      window_on = 1'b1;
      window_switched = 1'b0;
      window_req_time = 1.0e18;
      window_ack_time = 1.0e18;
      window_new_tiles = 0;
      window_old_tiles = 0;
      base = beats_accepted;
      if (pass == 0) drive_hold_at = base + TILE_BEATS * (c.tiles / 3) + 4;
      send_tiles(c, 0, c.tiles, 1'b1, pass == 1);
      wait_accepted(base + TILE_BEATS * (c.tiles / 3) + 4, "loadwindow first third");
      window_req_time = $realtime;
      cfg_write(A_LOAD, load[1 - pass]);
      window_ack_time = cfg_last_ack_time;
      drive_hold_at = -1;
      if (drive_q.size() == 0) fail("loadwindow ran dry before its LOAD write ended");
      wait_drained(5000, "loadwindow");
      window_on = 1'b0;
      note($sformatf("loadwindow pass %0d: %0d tiles with LOAD %0d, %0d with LOAD %0d", pass, window_old_tiles,
                     load[pass], window_new_tiles, load[1 - pass]));
      if (window_new_tiles == 0 || window_old_tiles == 0) fail("loadwindow: the LOAD write was not seen under traffic");
      history_clear();
      idle_cycles(50);
    end
    cfg_expect(A_LOAD, load[0], '1, "LOAD after the loadwindow passes");
  endtask

  // a history clear under traffic, seen on later tiles that repeat an index
  task automatic regs_history();
    bench_case s;
    bench_case w;
    logic [31:0] ctrl;
    logic [31:0] table_final [logic [8:0]];
    logic [31:0] table_w [logic [8:0]];
    logic [31:0] ctrl_s, ctrl_w, load_s, load_w;
    bit used [logic [8:0]];
    int filler [$];
    longint base;
    load_case("short", s);
    load_case("workload", w);
    require_clean(s);
    require_clean(w);
    if (!case_repeats(s)) begin
      fail("short repeats no index, so a history clear cannot be seen on it");
      return;
    end

    // the two configurations must agree where both tiles sets meet
    ctrl_s = CTRL_RESET;
    ctrl_w = CTRL_RESET;
    load_s = LOAD_RESET;
    load_w = LOAD_RESET;
    foreach (w.cfg_addr[i]) begin
      if (w.cfg_addr[i] == A_CTRL) ctrl_w = w.cfg_data[i];
      if (w.cfg_addr[i] == A_LOAD) load_w = w.cfg_data[i];
      if (w.cfg_addr[i] >= A_TABLE) begin
        table_w[9'((w.cfg_addr[i] - A_TABLE) / 4)] = w.cfg_data[i];
        table_final[9'((w.cfg_addr[i] - A_TABLE) / 4)] = w.cfg_data[i];
      end
    end
    foreach (s.cfg_addr[i]) begin
      if (s.cfg_addr[i] == A_CTRL) ctrl_s = s.cfg_data[i];
      if (s.cfg_addr[i] == A_LOAD) load_s = s.cfg_data[i];
      if (s.cfg_addr[i] >= A_TABLE) table_final[9'((s.cfg_addr[i] - A_TABLE) / 4)] = s.cfg_data[i];
    end
    if (((ctrl_s ^ ctrl_w) & 32'h72) != 0 || ((load_s ^ load_w) & 32'hFFFF) != 0) begin
      fail("short and workload differ in CTRL or LOAD, so they cannot share a stream");
      return;
    end
    for (int t = 0; t < s.tiles; t++) used[tile_key(s, t)] = 1'b1;
    for (int t = 0; t < SLOT_TILES && t < w.tiles && filler.size() < 60; t++) begin
      logic [8:0] key;
      key = tile_key(w, t);
      if (!used.exists(key) && (table_final.exists(key) ? table_final[key] : 0) == (table_w.exists(key) ? table_w[key] : 0))
        filler.push_back(t);
    end
    if (filler.size() < 40) begin
      fail($sformatf("only %0d workload tiles can follow short", filler.size()));
      return;
    end

    #(2.9);
    core_reset(RESET_MIN_NS);
    setup_case(w);
    setup_case(s);
    base = tiles_done;
    send_tiles(s, 0, s.tiles);
    foreach (filler[i]) send_tiles(w, filler[i], 1);
    wait_tiles_done(base + s.tiles, "short before the clear");
    if (drive_q.size() == 0) fail("the workload tiles were all taken before the history clear");
    cfg_read(A_CTRL, ctrl);
    cfg_write(A_CTRL, ctrl | 32'h100);
    if (drive_q.size() == 0) fail("the workload tiles were all taken before the history clear ended");
    send_tiles(s, 0, s.tiles);
    wait_drained(5000, "short after the history clear");
  endtask

  // the model's own history clear case, cleared at rest between its parts
  task automatic regs_histclear();
    bench_case h;
    int split;
    load_case("histclear", h);
    require_clean(h);
    if (!h.meta.exists("clear_before_tile")) begin
      fail("histclear: meta.txt has no clear_before_tile");
      return;
    end
    split = h.meta["clear_before_tile"];
    #(1.3);
    core_reset(RESET_MIN_NS);
    setup_case(h);
    send_tiles(h, 0, split);
    wait_drained(5000, "histclear before the clear");
    history_clear();
    send_tiles(h, split, h.tiles - split);
    wait_drained(5000, "histclear after the clear");
  endtask

  task automatic run_regs();
    regs_map();
    regs_errors();
    regs_enable();
    regs_window();
    regs_load();
    regs_histclear();
    regs_history();
  endtask

  // resets

  task automatic resets_core_traffic(bench_case c, real length);
    longint base;
    base = tiles_done;
    send_tiles(c, 0, c.tiles);
    wait_tiles_done(base + c.tiles - 3, "before core reset");
    idle_cycles($urandom_range(40, 1));
    #(1.7);
    core_reset(length);

    // a beat and a register access offered from the first cycle after the reset
    base = beats_accepted;
    send_tiles(c, 0, c.tiles);
    setup_case(c, 1'b1, base);
    wait_drained(5000, $sformatf("after a core reset of %0.0f ns", length));
  endtask

  task automatic resets_cfg_traffic(bench_case c, real length);
    logic [31:0] ctrl;
    logic [31:0] load;
    longint base;
    cfg_read(A_CTRL, ctrl);
    cfg_read(A_LOAD, load);
    base = tiles_done;
    send_tiles(c, 0, c.tiles);
    wait_tiles_done(base + 3, "before cfg reset");
    repeat ($urandom_range(9, 1)) @(posedge clk_cfg);
    #(4.3);
    cfg_reset(length);

    // a register access from the first cycle after the reset
    cfg_expect(A_CTRL, ctrl, '1, "CTRL after a cfg reset");
    cfg_expect(A_LOAD, load, '1, "LOAD after a cfg reset");
    if (exp_q.size() == 0) fail("cfg reset came after the traffic ended");
    wait_drained(5000, $sformatf("after a cfg reset of %0.0f ns", length));
  endtask

  task automatic resets_both_traffic(bench_case c, real length, real skew);
    longint base;
    history_clear();
    base = tiles_done;
    send_tiles(c, 0, c.tiles);
    wait_tiles_done(base + c.tiles - 3, "before both resets");
    idle_cycles($urandom_range(30, 1));
    #(0.9);
    both_reset(length, skew);
    base = beats_accepted;
    send_tiles(c, 0, c.tiles);
    cfg_expect(A_CTRL, CTRL_RESET, '1, "CTRL after both resets");
    cfg_expect(A_STATUS, STATUS_RESET, '1, "STATUS after both resets");
    setup_case(c, 1'b1, base);
    wait_drained(5000, $sformatf("after both resets of %0.0f ns", length));
  endtask

  int transfer_edges;

  // offsets spread over the clk_cfg cycle, clear of its edges
  function automatic real cycle_fraction(real value, real range);
    return value - range * $floor(value / range);
  endfunction
  int sweep_kinds [3];

  // core reset in one clk_cfg cycle of a read or write of LOAD
  task automatic core_reset_in_transfer(bit we, int cycle_index, real length, real offset);
    realtime t_fall;
    realtime t_rise;
    realtime ack_edge;
    logic [31:0] rdata;
    logic [31:0] load;
    bit reset_done;
    int cycles;
    int kind;
    string name;
    name = $sformatf("%s with a core reset in cycle %0d", access_name(we), cycle_index);
    cfg_write(A_LOAD, 32'h1234);
    repeat (8) cfg_step();
    wait (!cfg_busy);
    cfg_busy = 1'b1;
    cfg_step();
    cfg_req = 1'b1;
    cfg_we = we;
    cfg_addr = A_LOAD;
    cfg_wdata = 32'h5555;
    reset_done = 1'b0;
    t_fall = 0;
    t_rise = 0;
    fork
      begin
        #(cycle_index * CFG_PERIOD + offset);
        t_fall = $realtime;
        core_reset(length);
        t_rise = $realtime;
        reset_done = 1'b1;
      end
    join_none
    cycles = 0;
    do begin
      cfg_step();
      cycles++;
    end while (cfg_ack !== 1'b1 && cycles < 400);
    ack_edge = $realtime - CFG_DRIVE;
    rdata = cfg_rdata;
    cfg_step();
    cfg_req = 1'b0;
    cfg_busy = 1'b0;
    wait (reset_done);
    cfg_last_ack_time = $realtime;
    if (cycles >= 400) begin
      fail($sformatf("%s: no acknowledge", name));
      return;
    end

    // completed before the reset, in the first two cycles after clk_cfg sees it, or after it
    if (ack_edge + CFG_PERIOD < t_fall) begin
      kind = 0;
    end else if (ack_edge < t_rise) begin
      int edge_number;
      edge_number = ack_edge < t_fall ? 0 : int'($floor((ack_edge - t_fall) / CFG_PERIOD)) + 1;
      kind = 1;
      if (edge_number > 2)
        fail($sformatf("%s: acknowledge cycle opened by clk_cfg edge %0d of the reset", name, edge_number));
    end else begin
      kind = 2;
    end
    sweep_kinds[kind]++;
    if (!we) begin
      logic [31:0] expected;
      expected = kind == 2 ? LOAD_RESET : 32'h1234;
      if (rdata !== expected)
        fail($sformatf("%s (%s): %08h, expected %08h", name, timing_name(kind),
                       rdata, expected));
    end
    cfg_read(A_LOAD, load);
    if (load !== ((we && kind == 2) ? 32'h5555 : LOAD_RESET))
      fail($sformatf("%s (%s): LOAD %08h afterwards", name, timing_name(kind),
                     load));
  endtask

  // cfg reset in one clk_cfg cycle of a table write
  task automatic cfg_reset_in_write(int cycle_index, real length, real offset, logic [31:0] ctrl, logic [31:0] load);
    int entry;
    logic [4:0] old_value;
    logic [4:0] new_value;
    logic [31:0] value;
    bit reset_done;
    bit acked;
    bit drop_next;
    entry = 256 + 77;
    old_value = table_model[entry];
    new_value = old_value ^ 5'(1 + cycle_index % 31);

    // cfg_rdata holds data that the reset must clear at once
    cfg_read(A_LOAD, value);
    repeat (8) cfg_step();
    wait (!cfg_busy);
    cfg_busy = 1'b1;
    cfg_step();
    cfg_req = 1'b1;
    cfg_we = 1'b1;
    cfg_addr = table_addr(1, 77);
    cfg_wdata = {27'h5A5A5A5, new_value};
    reset_done = 1'b0;
    acked = 1'b0;
    drop_next = 1'b0;
    fork
      begin
        #(cycle_index * CFG_PERIOD + offset);
        cfg_reset(length);
        reset_done = 1'b1;
      end
      begin
        while (!reset_done) begin
          cfg_step();
          if (!reset_done) begin
            if (drop_next) cfg_req = 1'b0;
            drop_next = 1'b0;
            if (cfg_ack === 1'b1 && rst_cfg_n === 1'b1 && !acked) begin
              acked = 1'b1;
              drop_next = 1'b1;
            end
          end
        end
      end
    join_none
    wait (reset_done);
    cfg_busy = 1'b0;

    // an access from the first cycle after the reset
    cfg_read(table_addr(1, 77), value);
    if (value !== 32'(old_value) && value !== 32'(new_value))
      fail($sformatf("table write with a cfg reset in cycle %0d: entry %08h, neither old %02h nor new %02h",
                     cycle_index, value, old_value, new_value));
    else if (acked && value !== 32'(new_value))
      fail($sformatf("table write acknowledged before a cfg reset in cycle %0d: entry %08h, expected %02h",
                     cycle_index, value, new_value));
    sweep_kinds[acked ? 0 : value === 32'(new_value) ? 1 : 2]++;
    table_model[entry] = value[4:0];
    for (int n = -2; n <= 2; n++) begin
      if (n != 0) cfg_expect(A_TABLE + 16'(4 * (entry + n)), 32'(table_model[entry + n]), '1,
                             "table entry beside one written under a cfg reset");
    end
    cfg_expect(A_TABLE + 16'(4 * (entry - 256)), 32'(table_model[entry - 256]), '1,
               "table entry of the other sector under a cfg reset");
    cfg_expect(A_CTRL, ctrl, '1, "CTRL after a cfg reset in a table write");
    cfg_expect(A_LOAD, load, '1, "LOAD after a cfg reset in a table write");
    cfg_expect(A_ERRORS, 32'd0, '1, "ERRORS after a cfg reset in a table write");
    cfg_expect(A_BIST_STATUS, 32'd0, '1, "BIST_STATUS after a cfg reset in a table write");
  endtask

  task automatic run_resets();
    bench_case c;
    logic [31:0] data;
    load_case("short", c);
    require_clean(c);
    if (!case_repeats(c)) fail("short repeats no index, so a clean state after a reset cannot be seen");
    setup_case(c);

    // core reset alone, at the minimum and longer
    resets_core_traffic(c, RESET_MIN_NS);
    #(3.1);
    core_reset(RESET_MIN_NS);
    setup_case(c);
    resets_core_traffic(c, 1000.0);

    // cfg reset alone, traffic goes on
    #(6.6);
    core_reset(RESET_MIN_NS);
    setup_case(c);
    resets_cfg_traffic(c, RESET_MIN_NS);
    history_clear();
    resets_cfg_traffic(c, 700.0);

    // both together
    resets_both_traffic(c, RESET_MIN_NS, 10.0);
    resets_both_traffic(c, 500.0, -30.0);

    // Core reset while the estimator works on a paired and an unpaired tile, then in each cycle
    // from its last step (19 and 27 cycles after the tile's last beat, as the specification
    // measures it) to five cycles later. The tile must give no output and its repeat must be
    // as from a clean state.
    for (int kind = 0; kind < 2; kind++) begin
      int tile;
      string name;
      name = "unpaired";
      if (kind == 0) name = "paired";
      tile = first_pairing(c, kind == 0);
      if (tile < 0) begin
        fail($sformatf("short has no %s tile", name));
        continue;
      end
      for (int step = 0; step < 8; step++) begin
        longint base;
        int delay;
        delay = step < 2 ? 9 * step : (kind == 0 ? 19 : 27) + step - 2;
        base = beats_accepted;
        send_tiles(c, tile, 1);
        wait_accepted(base + TILE_BEATS, "before a core reset in the estimation");
        idle_cycles(delay);
        #(1.1);
        core_reset(RESET_MIN_NS);
        setup_tile(c, tile);
        send_tiles(c, tile, 1);
        wait_drained(5000, $sformatf("after a core reset %0d cycles after a %s tile", delay, name));
      end
    end

    // length of an undisturbed transfer
    repeat (8) cfg_step();
    cfg_read(A_LOAD, data);
    transfer_edges = int'((cfg_last_ack_time - cfg_last_raise_time) / CFG_PERIOD + 0.5);
    note($sformatf("cfg_ack comes in the clk_cfg cycle %0d after cfg_req rises", transfer_edges));

    // core reset in each cycle of a read and of a write
    for (int we = 0; we < 2; we++)
      for (int length_index = 0; length_index < 2; length_index++) begin
        sweep_kinds = '{0, 0, 0};
        for (int i = 0; i <= transfer_edges + 2; i++)
          core_reset_in_transfer(we[0], i, length_index == 0 ? RESET_MIN_NS : 260.0,
                                 3.3 + cycle_fraction(i * 7.9 + length_index * 5.3, 19.0));
        note($sformatf("core reset in a %s, %0.0f ns: %0d completed before, %0d early, %0d after",
                       access_name(we), length_index == 0 ? RESET_MIN_NS : 260.0, sweep_kinds[0], sweep_kinds[1],
                       sweep_kinds[2]));
        if (sweep_kinds[0] == 0 || sweep_kinds[2] == 0) fail("the core reset sweep missed either end of the transfer");
      end

    // cfg reset in each cycle of a table write, over a table cleared by a core reset
    #(2.2);
    core_reset(RESET_MIN_NS);
    clear_table_model();
    cfg_write(A_CTRL, 32'h00000052);
    cfg_write(A_LOAD, 32'h00000ABC);
    for (int length_index = 0; length_index < 2; length_index++) begin
      sweep_kinds = '{0, 0, 0};
      for (int i = 0; i <= transfer_edges + 2; i++)
        cfg_reset_in_write(i, length_index == 0 ? RESET_MIN_NS : 240.0,
                           4.1 + cycle_fraction(i * 6.7 + length_index * 3.1, 17.0), 32'h00000052, 32'h00000ABC);
      note($sformatf("cfg reset in a table write, %0.0f ns: %0d acknowledged, %0d written, %0d not written",
                     length_index == 0 ? RESET_MIN_NS : 240.0, sweep_kinds[0], sweep_kinds[1], sweep_kinds[2]));
      if (sweep_kinds[0] == 0 || sweep_kinds[2] == 0) fail("the cfg reset sweep missed either end of the transfer");
    end

    // a stray write anywhere in the sweeps is still there
    check_table("after the cfg reset sweeps");
  endtask

  // bist

  realtime bist_last_busy_poll;
  logic [31:0] bist_last_status;

  task automatic bist_wait_done(string what, int limit_polls = 400, logic [31:0] expected = 32'h00000003);
    logic [31:0] status;
    logic [31:0] bist;
    int polls;
    polls = 0;
    bist = 32'd0;
    while (polls < limit_polls) begin
      idle_cycles(500);
      cfg_read(A_BIST_STATUS, bist);
      if (bist[0] === 1'b1) break;
      bist_last_busy_poll = cfg_last_raise_time;
      // a macro's fail bit is set as its own test ends, before done
      if ((bist & ~(expected & 32'h0000FFFC)) !== 32'd0)
        fail($sformatf("%s: BIST_STATUS %08h while running", what, bist));
      cfg_read(A_STATUS, status);
      if (status[17] !== 1'b1 || status[18] !== 1'b1)
        fail($sformatf("%s: STATUS %08h while BIST runs", what, status));
      polls++;
    end
    if (bist[0] !== 1'b1) begin
      fail($sformatf("%s: BIST not done after %0d polls", what, polls));
      return;
    end
    bist_last_status = bist;
    if (bist !== expected) fail($sformatf("%s: BIST_STATUS %08h, expected %08h", what, bist, expected));
    cfg_expect(A_STATUS, 32'd0, STATUS_BIST, $sformatf("%s: bist_active after done", what));
  endtask

  // start at beat position p of a tile under traffic
  task automatic bist_at_position(bench_case c, int position, bit double_start, output longint window);
    longint base;
    int id;
    int lead;
    lead = first_repeat(c) + 1;
    if (lead >= c.tiles) lead = c.tiles - 1;
    history_clear();
    base = beats_accepted;
    send_tiles(c, 0, lead);
    id = next_tile_id++;
    if (position > 0) begin
      exp_q.push_back(make_exp(c, lead, id, 1'b0));
      push_beats(c, lead, 0, position, id);
    end
    wait_accepted(base + TILE_BEATS * lead + position, "before the BIST start");
    cfg_write(A_BIST_CTRL, 32'd1);
    if (position > 0) begin
      push_beats(c, lead, position, TILE_BEATS - position, id);
      wait_accepted(base + TILE_BEATS * (lead + 1), $sformatf("rest of the tile at BIST start %0d", position));
    end
    idle_cycles(3);
    bist_ready_high_time = 0;
    bist_watch = 1'b1;
    bist_last_busy_poll = 0;
    if (double_start) begin
      idle_cycles(5000);
      cfg_write(A_BIST_CTRL, 32'd1);
    end
    bist_wait_done($sformatf("BIST start at beat %0d", position));
    bist_watch = 1'b0;
    if (bist_ready_high_time != 0 && bist_ready_high_time < bist_last_busy_poll)
      fail($sformatf("BIST start at beat %0d: smp_ready high at %0.3fns while BIST ran", position,
                     bist_ready_high_time));
    window = bist_ready_high_time == 0 ? 0 : bist_ready_high_cycle - last_out_cycle;
    if (exp_q.size() != 0) fail($sformatf("BIST start at beat %0d: %0d tiles still expected after BIST", position,
                                          exp_q.size()));

    // history cleared, so each first occurrence again as from a clean state
    send_tiles(c, 0, first_repeat(c));
    wait_drained(5000, $sformatf("traffic after BIST start at beat %0d", position));
  endtask

  task automatic run_bist();
    bench_case c;
    bench_case nf;
    longint window;
    longint base;
    realtime start_raise;
    realtime start_ack;
    realtime low_time;
    int id;
    load_case("short", c);
    load_case("noisefree", nf);
    require_clean(c);
    if (!case_repeats(c)) fail("short repeats no index, so the history clear by BIST cannot be seen");
    setup_case(c);

    // core reset while BIST tests cov6, the eleventh macro; the next BIST must still pass
    cfg_write(A_BIST_CTRL, 32'd1);
    idle_cycles(27600);
    cfg_expect(A_STATUS, STATUS_BIST, STATUS_BIST, "STATUS while BIST runs");
    cfg_expect(A_BIST_STATUS, 32'd0, '1, "BIST_STATUS while BIST runs");
    #(4.4);
    core_reset(RESET_MIN_NS);
    cfg_expect(A_BIST_STATUS, 32'd0, '1, "BIST_STATUS after a core reset during BIST");
    cfg_expect(A_STATUS, STATUS_RESET, '1, "STATUS after a core reset during BIST");
    setup_case(c);

    // BIST runs from the last tile's output to the return of smp_ready, at least the 10N
    // operations of March C- on each of 14 macros and within 1% of about 36,000 cycles
    for (int p = 0; p < TILE_BEATS; p++) begin
      bist_at_position(c, p, p == 6, window);
      if (p == 0) note($sformatf("BIST from the last output beat to smp_ready: %0d cycles", window));
      if (window < 14 * 2560 || window > 36360)
        fail($sformatf("BIST start at beat %0d: %0d cycles from the last output beat to smp_ready, not 35840 to 36360",
                       p, window));
    end

    // a partial tile idle without BIST stays open
    history_clear();
    base = beats_accepted;
    send_tiles(c, 0, 2);
    id = next_tile_id++;
    exp_q.push_back(make_exp(c, 2, id, 1'b0));
    push_beats(c, 2, 0, 5, id);
    wait_accepted(base + 29, "partial tile");
    idle_cycles(1000);
    push_beats(c, 2, 5, 7, id);
    wait_drained(3000, "partial tile completed after idle input");
    cfg_expect(A_ERRORS, 32'd0, '1, "ERRORS after an idle partial tile");

    // partial tile dropped 256 cycles after a BIST start
    history_clear();
    base = beats_accepted;
    send_tiles(c, 0, 2);
    push_beats(c, 2, 0, 5, next_tile_id++);
    wait_accepted(base + 29, "partial tile before BIST");
    idle_cycles(40);
    track_check = 1'b0;
    cfg_write(A_BIST_CTRL, 32'd1);
    start_raise = cfg_last_raise_time;
    start_ack = cfg_last_ack_time;
    low_time = 0;
    for (int n = 0; n < 2000 && low_time == 0; n++) begin
      @(posedge clk_core);
      if (smp_ready_seen !== 1'b1) low_time = $realtime;
    end
    track_check = 1'b1;
    track_open = 1'b0;
    if (low_time == 0) fail("smp_ready stayed high after a BIST start with a partial tile");
    else if (low_time < start_raise + 256 * core_period)
      fail($sformatf("partial tile dropped %0.1f cycles after the BIST start, before 256 idle cycles",
                     (low_time - start_raise) / core_period));
    else if (low_time > start_ack + 260 * core_period)
      fail($sformatf("smp_ready fell %0.1f cycles after the BIST start acknowledge, later than 256",
                     (low_time - start_ack) / core_period));
    bist_wait_done("BIST with a partial tile");
    cfg_expect(A_ERRORS, 32'h00010000, '1, "ERRORS after the timeout drop");
    cfg_write(A_ERRORS, 32'h00800000);
    cfg_expect(A_ERRORS, 32'h00000000, '1, "ERRORS clear of timeout_drops");

    // first slot after BIST, free of noise
    setup_case(nf);
    send_case(nf);
    wait_drained(5000, "noisefree after BIST");

  endtask

  // BIST started with the symbol port held, the output ring full and the lanes busy
  task automatic run_bistdrain();
    bench_case c;
    logic [31:0] status;
    logic [31:0] bist;
    longint window;
    longint held_last;
    bit all_busy;
    int count;
    load_case("workload", c);
    require_clean(c);
    count = 40;
    setup_case(c);

    // 32 tiles fill the ring, the 8 after them wait at the port until BIST has run
    sym_hold = 1'b1;
    send_tiles(c, 0, count);
    wait_accepted(32 * TILE_BEATS, "ring fill");
    cfg_write(A_BIST_CTRL, 32'd1);
    all_busy = braga_irc_tb_probe::lane_busy[0] && braga_irc_tb_probe::lane_busy[1] &&
               braga_irc_tb_probe::lane_busy[2];
    if (braga_irc_tb_probe::design_probes != 0 && !all_busy)
      fail($sformatf("a lane was free at the BIST start acknowledge (busy %b%b%b)", braga_irc_tb_probe::lane_busy[2],
                     braga_irc_tb_probe::lane_busy[1], braga_irc_tb_probe::lane_busy[0]));
    if (tiles_done != 0 || sym_valid_seen !== 1'b1) fail("symbol port not held with tiles done at the BIST start");

    // the wait has no time-out, and nothing leaves or enters
    for (int poll = 0; poll < 6; poll++) begin
      idle_cycles(500);
      cfg_read(A_BIST_STATUS, bist);
      cfg_read(A_STATUS, status);
      if (bist !== 32'd0) fail($sformatf("BIST_STATUS %08h while the drain waits", bist));
      if (status !== (STATUS_BUSY | STATUS_BIST | STATUS_BLOCKED))
        fail($sformatf("STATUS %08h while the drain waits, expected %08h", status, STATUS_BUSY | STATUS_BIST | STATUS_BLOCKED));
    end
    if (beats_accepted != 32 * TILE_BEATS)
      fail($sformatf("%0d beats taken with the ring full and BIST pending, expected %0d", beats_accepted, 32 * TILE_BEATS));
    if (braga_irc_tb_probe::design_probes != 0) note("BIST pending with 32 tiles held, all lanes busy at its start");
    else note("BIST pending with 32 tiles held");

    // every held beat leaves in order, then BIST runs and the waiting tiles go through
    bist_ready_high_time = 0;
    bist_watch = 1'b1;
    bist_last_busy_poll = 0;
    sym_hold = 1'b0;
    wait_tiles_done(32, "held tiles after release");
    held_last = last_out_cycle;
    bist_wait_done("BIST after the drain");
    bist_watch = 1'b0;
    window = bist_ready_high_time == 0 ? 0 : bist_ready_high_cycle - held_last;
    note($sformatf("BIST from the last held output beat to smp_ready: %0d cycles", window));
    if (window < 14 * 2560 || window > 36360)
      fail($sformatf("%0d cycles from the last held output beat to smp_ready, not 35840 to 36360", window));
    if (bist_ready_high_time != 0 && bist_ready_high_time < bist_last_busy_poll)
      fail($sformatf("smp_ready high at %0.3fns while BIST ran", bist_ready_high_time));
    wait_drained(5000, "tiles after BIST");
    check_rest(count, "bistdrain");
  endtask

  // a stuck bit at one macro, set in the simulation by the probes
  typedef struct {
    string target;
    int    kind;
    int    position;
    bit    value;
    int    macro;
    string what;
  } macro_fault_t;

  task automatic set_macro_fault(macro_fault_t f, bit on);
    braga_irc_tb_probe::fault_hits = 0;
    braga_irc_tb_probe::fault_target = f.target;
    braga_irc_tb_probe::fault_kind = on ? f.kind : 0;
    braga_irc_tb_probe::fault_bit = f.position;
    braga_irc_tb_probe::fault_value = f.value;
    braga_irc_tb_probe::fault_serial++;
    idle_cycles(2);
    if (braga_irc_tb_probe::fault_hits != 1)
      fail($sformatf("%s: %0d macro probes took the fault, expected 1", f.what, braga_irc_tb_probe::fault_hits));
  endtask

  task automatic run_bistfault();
    bench_case c;
    macro_fault_t faults [$];
    int lead;
    load_case("short", c);
    require_clean(c);
    if (braga_irc_tb_probe::macro_probes != 14) begin
      fail($sformatf("%0d of 14 macros have a fault probe; this run needs tb/braga_irc_probes.sv bound in",
                     braga_irc_tb_probe::macro_probes));
      return;
    end
    faults.push_back('{"u_tile_buffer.g_macro[2].u_sram.u_ram", 1, 5, 1'b1, 2, "tbuf2 read data bit 5 stuck at 1"});
    faults.push_back('{"u_cov_store.u_cov5.u_ram", 1, 40, 1'b0, 9, "cov5 read data bit 40 stuck at 0"});
    faults.push_back('{"u_symbol_buffer.u_sbuf1.u_ram", 1, 17, 1'b1, 13, "sbuf1 read data bit 17 stuck at 1"});
    faults.push_back('{"u_cov_store.u_cov2.u_ram", 2, 3, 1'b0, 6, "cov2 address bit 3 stuck at 0"});
    lead = first_repeat(c);
    setup_case(c);
    send_tiles(c, 0, c.tiles);
    wait_drained(5000, "short before the faults");

    // Each BIST must flag exactly its macro, which also shows the fail bits of the one before
    // cleared at the start. The fault is then released and the tiles after BIST must come out
    // as from a clean history.
    foreach (faults[i]) begin
      set_macro_fault(faults[i], 1'b1);
      cfg_write(A_BIST_CTRL, 32'd1);
      bist_wait_done(faults[i].what, 400, 32'h00000001 | (32'd1 << (2 + faults[i].macro)));
      note($sformatf("BIST with %s: BIST_STATUS %08h", faults[i].what, bist_last_status));
      cfg_expect(A_STATUS, 32'd0, STATUS_BIST | STATUS_BLOCKED, $sformatf("%s: STATUS after BIST", faults[i].what));
      set_macro_fault(faults[i], 1'b0);
      send_tiles(c, 0, lead);
      wait_drained(5000, $sformatf("traffic after BIST with %s", faults[i].what));
      cfg_expect(A_BIST_STATUS, 32'h00000001 | (32'd1 << (2 + faults[i].macro)), '1,
                 $sformatf("%s: BIST_STATUS after the traffic", faults[i].what));
    end
    check_rest(c.tiles + faults.size() * lead, "bistfault");
  endtask
