  task automatic send_case(bench_case c, bit swap = 1'b0);
    if (c.clean) send_tiles(c, 0, c.tiles, 1'b0, swap);
    else send_raw(c, swap);
  endtask

  // A case whose meta.txt holds alt_rerun 1 runs a second time after a core reset with
  // CTRL.fb_en inverted, and is then expected as out_alt.hex. The cases run calls this for
  // each case folder.
  task automatic send_case_both(bench_case c);
    longint base;
    longint done_base;
    setup_case(c);
    base = beats_accepted;
    done_base = tiles_done;
    send_case(c);
    window_open(c);
    case_writes(c, base, done_base, 32'd0);
    wait_drained(5000, $sformatf("%s as out.hex", c.name));
    window_close(c);
    if (!c.meta.exists("alt_rerun") || c.meta["alt_rerun"] == 0) return;
    if (c.alts.size() != c.outs.size()) begin
      fail($sformatf("%s: alt_rerun 1 without an out_alt.hex of %0d beats", c.name, c.outs.size()));
      return;
    end
    #(2.3);
    core_reset(RESET_MIN_NS);
    setup_case(c, 1'b0, 0, 32'h2);
    base = beats_accepted;
    done_base = tiles_done;
    send_case(c, 1'b1);
    case_writes(c, base, done_base, 32'h2);
    wait_drained(5000, $sformatf("%s with fb_en inverted, as out_alt.hex", c.name));
  endtask

  // The tiles of first_window_tiles may take the FIRST value of cfg.hex (out.hex) or the one
  // that writes.hex writes under traffic (out_alt.hex), and never the old one after the new.
  task automatic window_open(bench_case c);
    if (!c.meta_line.exists("first_window_tiles")) return;
    if (c.alts.size() != c.outs.size() || !c.clean || exp_q.size() < c.tiles) begin
      fail($sformatf("%s: first_window_tiles without an out_alt.hex of its size or whole tiles", c.name));
      return;
    end
    for (int t = 0; t < c.tiles; t++)
      if (meta_lists(c.meta_line["first_window_tiles"], t)) exp_q[exp_q.size() - c.tiles + t].has_alt = 1'b1;
    window_on = 1'b1;
    window_kind = 1;
    window_switched = 1'b0;
    window_req_time = 1.0e18;
    window_ack_time = 1.0e18;
    window_new_tiles = 0;
    window_old_tiles = 0;
  endtask

  task automatic window_close(bench_case c);
    if (!c.meta_line.exists("first_window_tiles")) return;
    note($sformatf("%s: %0d tiles of the window with the old FIRST, %0d with the new", c.name, window_old_tiles,
                   window_new_tiles));
    if (window_req_time > 1.0e17) fail($sformatf("%s: no FIRST write in writes.hex", c.name));
    window_on = 1'b0;
    window_kind = 0;
  endtask

  // The writes of writes.hex, each with the input held before its line. A FIRST write waits
  // until the tiles of first_wait_tiles have left, since the solver may start any tile still in
  // flight with the new value.
  task automatic case_writes(bench_case c, longint base, longint done_base, logic [31:0] ctrl_flip);
    foreach (c.write_line[i]) begin
      drive_hold_at = base + c.write_line[i];
      wait_accepted(drive_hold_at, $sformatf("%s before its write %0d", c.name, i));
      if (c.write_addr[i] == A_FIRST && c.meta_last.exists("first_wait_tiles"))
        wait_tiles_done(done_base + c.meta_last["first_wait_tiles"] + 1, $sformatf("%s before its FIRST write", c.name));
      if (c.write_addr[i] == A_FIRST) window_req_time = $realtime;
      cfg_write(c.write_addr[i], c.write_addr[i] == A_CTRL ? c.write_data[i] ^ ctrl_flip : c.write_data[i]);
      if (c.write_addr[i] == A_FIRST) begin
        window_ack_time = cfg_last_ack_time;
        first_now = c.write_data[i] & FIRST_MASK;
      end
    end
    drive_hold_at = -1;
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

  // directed cases of the review's solver findings, 64-QAM traffic and the first-slot drop, each
  // after a core reset and with both feedback settings
  task automatic run_cases();
    string names [5] = '{"directed", "loadzero", "qam64", "freshmix", "firstwindow"};
    bench_case z;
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

    // Every tile of loadzero is without history, since k is 0, and its codes reach 255. A
    // negative drop raises them to the limit, and its unusable users keep their code of 0.
    #(2.3);
    core_reset(RESET_MIN_NS);
    load_case("loadzero", z);
    require_clean(z);
    lower_case(z);
    setup_case(z);
    first_write(32'h00001F20);
    send_case(z);
    wait_drained(5000, "loadzero with FIRST");
    check_rest(z.tiles, "loadzero with FIRST");
  endtask

  // the workload's first two slots, with FIRST at the specification's setting for LOAD 39
  task automatic run_firstslot();
    bench_case f;
    bench_case w;
    int count;
    int mismatches;
    real inverse;
    int codes;
    load_case("firstslot", f);
    load_case("workload", w);
    require_clean(f);
    require_clean(w);
    count = 2 * SLOT_TILES;
    if (f.tiles < count || w.tiles < count) begin
      fail($sformatf("firstslot has %0d tiles and workload %0d, fewer than two slots", f.tiles, w.tiles));
      return;
    end

    // the workload's stimulus and settings, but for FIRST
    if (case_load(f) != 39 || case_load(w) != 39)
      fail($sformatf("firstslot LOAD %0d and workload LOAD %0d, expected 39", case_load(f), case_load(w)));
    if (case_first(f) !== FIRST_LOAD39)
      fail($sformatf("firstslot sets FIRST %08h, not %08h as for LOAD 39", case_first(f), FIRST_LOAD39));
    if (case_first(w) !== FIRST_RESET) fail($sformatf("workload sets FIRST %08h", case_first(w)));
    if (((case_ctrl(f) ^ case_ctrl(w)) & CTRL_MASK) != 0)
      fail($sformatf("firstslot CTRL %08h, workload %08h", case_ctrl(f), case_ctrl(w)));
    mismatches = 0;
    for (int b = 0; b < TILE_BEATS * count; b++)
      if (f.beats[b] !== w.beats[b]) mismatches++;
    for (int t = 0; t < count; t++)
      if (tile_paired(f, t) != tile_paired(w, t)) mismatches++;
    if (mismatches != 0) fail($sformatf("firstslot differs from workload in %0d beats and table entries", mismatches));
    if (f.fresh.size() == 0) fail("firstslot has no fresh.hex");
    if (f.sents.size() == 0) f.sents = w.sents;
    if (f.sents.size() < OUT_BEATS * count) begin
      fail("firstslot has no sent symbols for its first two slots");
      return;
    end

    // Each tile is compared with the model's output with FIRST and with release 1.1's: equal after
    // the first slot, and in the first slot equal but for the codes, dropped by FIRST.
    setup_case(f);
    for (int t = 0; t < count; t++) begin
      exp_tile e;
      int id;
      id = next_tile_id++;
      e = make_exp(f, t, id, 1'b0);
      if (e.fresh != (t < SLOT_TILES) || (f.fresh.size() > t && f.fresh[t] != e.fresh))
        fail($sformatf("firstslot tile %0d: the bench finds it %s history, fresh.hex %0d", t, e.fresh ? "without" : "with",
                       f.fresh.size() > t ? f.fresh[t] : -1));
      for (int b = 0; b < OUT_BEATS; b++)
        e.second[b] = e.fresh ? drop_word(w.outs[OUT_BEATS * t + b], FIRST_LOAD39, tile_paired(w, t)) : w.outs[OUT_BEATS * t + b];
      e.has_second = 1'b1;
      e.second_what = e.fresh ? "release 1.1 with the FIRST drop" : "release 1.1";
      e.first_slot = t < SLOT_TILES;
      exp_q.push_back(e);
      push_beats(f, t, 0, TILE_BEATS, id);
    end
    wait_drained(5000, "firstslot");
    check_rest(count, "firstslot");

    // reported SINR before the drop, from release 1.1's codes of the same REs
    inverse = 0.0;
    codes = 0;
    for (int i = 0; i < OUT_BEATS * SLOT_TILES; i++)
      for (int u = 0; u < 2; u++)
        if (w.sents[i][24 * u +: 24] != 24'd0) begin
          inverse += $pow(10.0, -(real'(w.outs[i][32 * u + 24 +: 8]) - 80.0) / 40.0);
          codes++;
        end
    report_first_slot(case_ctrl(f)[1], codes == 0 ? 0.0 : 10.0 * $log10(codes / inverse));
  endtask

  // |reported - measured| of the first slot, the worst over the settings run
  task automatic report_first_slot(bit fb_en, real undropped);
    real worst;
    worst = -1.0;
    for (int i = 0; i < 2; i++) begin
      real reported;
      real measured;
      if (slot_count[i] == 0) continue;
      reported = 10.0 * $log10(slot_count[i] / slot_inverse[i]);
      measured = 10.0 * $log10(slot_signal[i] / slot_error[i]);
      $display("figure first_slot_sinr_db fb_en %0d: reported %0.2f, measured %0.2f, %0d REs", i == 0 ? fb_en : !fb_en,
               reported, measured, slot_count[i]);
      if (reported - measured > worst) worst = reported - measured;
      if (measured - reported > worst) worst = measured - reported;
    end
    if (worst < 0.0) begin
      fail("first slot: no RE with a sent symbol");
      return;
    end
    note($sformatf("first slot reported %0.2f dB with release 1.1's codes", undropped));
    $display("FIGURE first_slot_error_db %0.3f", worst);
    if (worst > 1.0) fail($sformatf("first slot: reported and measured SINR %0.2f dB apart, more than 1 dB", worst));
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
                                 string what, logic [31:0] first = FIRST_RESET);
    cfg_expect(A_ID, ID_VALUE, '1, what);
    cfg_expect(A_CTRL, ctrl, '1, what);
    cfg_expect(A_STATUS, status, '1, what);
    cfg_expect(A_ERRORS, errs, '1, what);
    cfg_expect(A_BIST_CTRL, 32'd0, '1, what);
    cfg_expect(A_BIST_STATUS, 32'd0, '1, what);
    cfg_expect(A_LOAD, load, '1, what);
    cfg_expect(A_FIRST, first, '1, what);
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
    cfg_expect(A_FIRST, FIRST_RESET, '1, "FIRST after LOAD writes");

    // both FIRST fields in one write, apart from LOAD
    cfg_write(A_FIRST, 32'hFFFFFFFF);
    cfg_expect(A_FIRST, FIRST_MASK, '1, "FIRST all ones");
    cfg_expect(A_LOAD, 32'h00000000, '1, "LOAD after a FIRST write");
    cfg_write(A_FIRST, ~FIRST_MASK);
    cfg_expect(A_FIRST, 32'h00000000, '1, "FIRST bits outside its fields");
    cfg_write(A_FIRST, 32'h00002A15);
    cfg_expect(A_FIRST, 32'h00002A15, '1, "FIRST 21 and -22");
    cfg_write(A_FIRST, 32'h00001520);
    cfg_expect(A_FIRST, 32'h00001520, '1, "FIRST both fields changed");
    cfg_write(A_LOAD, 32'h003F0000);
    cfg_expect(A_LOAD, 32'h00000000, '1, "LOAD with bits 21 to 16 set");
    cfg_expect(A_FIRST, 32'h00001520, '1, "FIRST after a LOAD write");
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
    unlisted = '{16'h0001, 16'h0002, 16'h0003, 16'h0006, 16'h001E, 16'h0020, 16'h0040, 16'h0100, 16'h0800,
                 16'h0FFC, 16'h1001, 16'h1002, 16'h1348, 16'h13A0, 16'h13FC, 16'h1748, 16'h17FC, 16'h1800,
                 16'h1C00, 16'h2000, 16'h2004, 16'h4004, 16'h8000, 16'h8004, 16'h8018, 16'h9000,
                 16'h9004, 16'hF000, 16'hFFFC, 16'hFFFF};
    foreach (unlisted[i]) cfg_write(unlisted[i], 32'hFFFFFFFF);
    foreach (unlisted[i]) cfg_expect(unlisted[i], 32'd0, '1, "unlisted address");
    check_registers(32'h00000051, 32'd0, 32'd0, 32'd0, "after unlisted writes", 32'h00001520);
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

  // FIRST is read when the solver starts a tile, not at beat 0
  task automatic regs_first();
    bench_case c;
    logic [31:0] values [3] = '{FIRST_LOAD39, 32'h00002A0B, 32'h0000051F};
    longint base;
    longint done_base;
    int split;
    load_case("loadwindow", c);
    require_clean(c);
    lower_case(c);
    split = c.tiles / 3;

    // input held inside a tile until every tile before it has left, so that the solver starts it
    // after the write, though its beat 0 came before
    history_clear();
    first_write(values[0]);
    base = beats_accepted;
    done_base = tiles_done;
    send_tiles(c, 0, split);
    first_now = values[1];
    drive_hold_at = base + TILE_BEATS * split + 5;
    send_tiles(c, split, c.tiles - split);
    wait_tiles_done(done_base + split, "FIRST, tiles before the held one");
    if (beats_accepted != drive_hold_at) fail("FIRST: the input is not held inside the tile");
    first_write(values[1]);
    drive_hold_at = -1;
    wait_drained(5000, "FIRST written with the input held inside a tile");

    // under traffic, the old value or the new one, and never back
    history_clear();
    window_on = 1'b1;
    window_kind = 1;
    window_switched = 1'b0;
    window_req_time = 1.0e18;
    window_ack_time = 1.0e18;
    window_new_tiles = 0;
    window_old_tiles = 0;
    base = beats_accepted;
    for (int t = 0; t < c.tiles; t++) begin
      exp_tile e;
      int id;
      id = next_tile_id++;
      e = make_exp(c, t, id, 1'b0);
      for (int b = 0; b < OUT_BEATS; b++)
        e.alt[b] = e.fresh ? drop_word(c.outs[OUT_BEATS * t + b], values[2], tile_paired(c, t)) : c.outs[OUT_BEATS * t + b];
      e.has_alt = 1'b1;
      e.setting_main = $sformatf("FIRST %08h", values[1]);
      e.setting_alt = $sformatf("FIRST %08h", values[2]);
      exp_q.push_back(e);
      push_beats(c, t, 0, TILE_BEATS, id);
    end
    wait_accepted(base + TILE_BEATS * split + 4, "FIRST window, first third");
    window_req_time = $realtime;
    first_write(values[2]);
    window_ack_time = cfg_last_ack_time;
    if (drive_q.size() == 0) fail("FIRST window ran dry before the write ended");
    wait_drained(5000, "FIRST window");
    window_on = 1'b0;
    window_kind = 0;
    note($sformatf("FIRST window: %0d tiles with %08h, %0d with %08h", window_old_tiles, values[1], window_new_tiles,
                   values[2]));
    if (window_new_tiles == 0 || window_old_tiles == 0) fail("FIRST window: the write was not seen under traffic");

    // every tile started, and held at the symbol port, before the write
    history_clear();
    base = beats_accepted;
    sym_hold = 1'b1;
    send_tiles(c, 0, split);
    wait_accepted(base + TILE_BEATS * split, "FIRST with the symbol port held");
    idle_cycles(150 * split);
    first_write(values[0]);
    sym_hold = 1'b0;
    wait_drained(5000, "FIRST written with the symbol port held");
    first_write(FIRST_RESET);
    history_clear();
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

  // A history clear while a tile is open at the input, with FIRST set. The open tile may lie on
  // either side of the clear (out.hex after it, out_alt.hex before), and every other tile on its own.
  task automatic regs_clearfresh();
    bench_case h;
    longint base;
    longint done_base;
    int split;
    int open_tile;
    load_case("clearfresh", h);
    require_clean(h);
    if (!h.meta.exists("clear_before_tile") || !h.meta.exists("clear_before_beat") || !h.meta.exists("alt_tiles")
        || h.alts.size() != h.outs.size()) begin
      fail("clearfresh: meta.txt lacks clear_before_tile, clear_before_beat or alt_tiles, or out_alt.hex its size");
      return;
    end
    split = h.meta["clear_before_tile"];
    open_tile = h.meta["alt_tiles"];
    if (h.meta["clear_before_beat"] <= TILE_BEATS * open_tile || h.meta["clear_before_beat"] >= TILE_BEATS * (open_tile + 1))
      fail("clearfresh: the clear does not fall inside the open tile");
    for (int i = 0; i < h.outs.size(); i++)
      if (i / OUT_BEATS != open_tile && h.outs[i] !== h.alts[i]) begin
        fail($sformatf("clearfresh: out.hex and out_alt.hex differ at line %0d, outside the open tile", i));
        break;
      end
    #(1.9);
    core_reset(RESET_MIN_NS);
    setup_case(h);
    base = beats_accepted;
    done_base = tiles_done;
    window_kind = 2;
    window_new_tiles = 0;
    window_old_tiles = 0;
    drive_hold_at = base + h.meta["clear_before_beat"];
    for (int t = 0; t < h.tiles; t++) begin
      exp_tile e;
      int id;
      id = next_tile_id++;
      e = make_exp(h, t, id, 1'b0);
      e.has_alt = (t == open_tile);
      exp_q.push_back(e);
      push_beats(h, t, 0, TILE_BEATS, id);
    end
    wait_tiles_done(done_base + split, "clearfresh before the clear");
    if (beats_accepted != drive_hold_at) fail("clearfresh: the input is not held inside the open tile");
    history_clear();
    drive_hold_at = -1;
    wait_drained(5000, "clearfresh");
    window_kind = 0;
    if (window_old_tiles + window_new_tiles == 0) fail("clearfresh: the open tile matched neither file alone");
    if (window_new_tiles != 0) note("clearfresh: the open tile lies before the clear");
    else note("clearfresh: the open tile lies after the clear");
  endtask

  task automatic run_regs();
    regs_map();
    regs_errors();
    regs_enable();
    regs_window();
    regs_load();
    regs_first();
    regs_histclear();
    regs_clearfresh();
    regs_history();

    // also a run of its own
    run_tableread();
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
  task automatic cfg_reset_in_write(int cycle_index, real length, real offset, logic [31:0] ctrl, logic [31:0] load,
                                    logic [31:0] first);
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
    cfg_expect(A_FIRST, first, '1, "FIRST after a cfg reset in a table write");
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
    cfg_write(A_FIRST, 32'h00002A15);
    for (int length_index = 0; length_index < 2; length_index++) begin
      sweep_kinds = '{0, 0, 0};
      for (int i = 0; i <= transfer_edges + 2; i++)
        cfg_reset_in_write(i, length_index == 0 ? RESET_MIN_NS : 240.0,
                           4.1 + cycle_fraction(i * 6.7 + length_index * 3.1, 17.0), 32'h00000052, 32'h00000ABC,
                           32'h00002A15);
      note($sformatf("cfg reset in a table write, %0.0f ns: %0d acknowledged, %0d written, %0d not written",
                     length_index == 0 ? RESET_MIN_NS : 240.0, sweep_kinds[0], sweep_kinds[1], sweep_kinds[2]));
      if (sweep_kinds[0] == 0 || sweep_kinds[2] == 0) fail("the cfg reset sweep missed either end of the transfer");
    end

    // a stray write anywhere in the sweeps is still there
    check_table("after the cfg reset sweeps");

    // also a run of its own
    run_readabandon();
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
  task automatic bist_at_position(bench_case c, int position, bit double_start, logic [31:0] first,
                                  output longint window);
    longint base;
    int id;
    int lead;
    lead = first_repeat(c) + 1;
    if (lead >= c.tiles) lead = c.tiles - 1;
    first_write(first);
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
    hist_seen.delete();
    bist_watch = 1'b0;
    if (bist_ready_high_time != 0 && bist_ready_high_time < bist_last_busy_poll)
      fail($sformatf("BIST start at beat %0d: smp_ready high at %0.3fns while BIST ran", position,
                     bist_ready_high_time));
    window = bist_ready_high_time == 0 ? 0 : bist_ready_high_cycle - last_out_cycle;
    if (exp_q.size() != 0) fail($sformatf("BIST start at beat %0d: %0d tiles still expected after BIST", position,
                                          exp_q.size()));

    // history cleared, so each first occurrence again as from a clean state, with the FIRST drop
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
    logic [31:0] firsts [4] = '{FIRST_RESET, FIRST_LOAD39, 32'h00003A28, 32'h00001F1F};
    load_case("short", c);
    load_case("noisefree", nf);
    require_clean(c);
    if (!case_repeats(c)) fail("short repeats no index, so the history clear by BIST cannot be seen");
    lower_case(c);
    lower_case(nf);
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
      bist_at_position(c, p, p == 6, firsts[p % 4], window);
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
    hist_seen.delete();
    cfg_expect(A_ERRORS, 32'h00010000, '1, "ERRORS after the timeout drop");
    cfg_write(A_ERRORS, 32'h00800000);
    cfg_expect(A_ERRORS, 32'h00000000, '1, "ERRORS clear of timeout_drops");

    // first slot after BIST, free of noise, with the FIRST setting of LOAD 78
    setup_case(nf);
    first_write(32'h00003A08);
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

  // table reads against the input's lookup

  // a beat of its own tile: the pass bit toggles, the sector and index are random
  function automatic logic [11:0] stream_tag(int n, bit absent);
    logic [7:0] index;
    index = absent ? 8'($urandom_range(255, 210)) : 8'($urandom_range(209, 0));
    return {2'b00, n[0], 1'($urandom_range(1)), index};
  endfunction

  // a transfer by hand, raised a CFG_DRIVE after a clk_cfg edge, so the block starts it at the next
  task automatic raise_by_hand(logic we, logic [15:0] addr, logic [31:0] data);
    wait (!cfg_busy);
    cfg_busy = 1'b1;
    cfg_step();
    cfg_req = 1'b1;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = data;
  endtask

  // clk_cfg edges from the start edge to the acknowledge, held up to limit; cfg_req falls a cycle later
  task automatic ack_by_hand(int limit, output int edges, output logic [31:0] rdata);
    edges = -1;
    rdata = 'x;
    do begin
      cfg_step();
      edges++;
    end while (cfg_ack !== 1'b1 && edges < limit);
    if (cfg_ack === 1'b1) rdata = cfg_rdata;
    cfg_step();
    cfg_req = 1'b0;
    cfg_busy = 1'b0;
  endtask

  // a table read held under a stream of tag changes, every beat a new tile
  task automatic read_in_stream(bit absent, logic [15:0] addr, logic [31:0] expected, string what);
    longint base;
    int edges;
    int left;
    logic [31:0] rdata;
    base = beats_accepted;
    for (int n = 0; n < 2000; n++) push_made_beat(stream_tag(n, absent), n);
    wait_accepted(base + 20, what);
    raise_by_hand(1'b0, addr, 32'd0);
    ack_by_hand(1000, edges, rdata);
    left = drive_q.size();
    note($sformatf("%s: cfg_ack at clk_cfg edge %0d after the start, %0d beats of the stream left", what, edges, left));
    if (edges > 8) fail($sformatf("%s: cfg_ack at clk_cfg edge %0d after the start, later than 8", what, edges));
    if (left == 0) fail($sformatf("%s: the stream ended before the acknowledge", what));
    if (rdata !== expected) fail($sformatf("%s: %04h reads %08h, expected %08h", what, addr, rdata, expected));
    wait_accepted(base + 2000, what);
    idle_cycles(4);
    cfg_expect(A_ERRORS, absent ? 32'h0000FFFF : 32'h000000FF, '1, {what, ", drops"});
    cfg_write(A_ERRORS, 32'h00010101);
  endtask

  // A table read whose clk_core access may land in the cycle of a tile's lookup: the read takes
  // the entry of the tile's other sector, and the tile must still come out with its own.
  task automatic read_at_lookup(bench_case c, int t, int delay);
    logic [8:0] other;
    logic [31:0] expected;
    int edges;
    logic [31:0] rdata;
    bit sent;
    other = tile_key(c, t) ^ 9'h100;
    expected = c.entries.exists(other) ? 32'(c.entries[other]) : 32'd0;
    sent = 1'b0;
    raise_by_hand(1'b0, table_addr(other[8], other[7:0]), 32'd0);
    fork
      begin
        repeat (delay) @(posedge clk_core);
        send_tiles(c, t, 1);
        sent = 1'b1;
      end
    join_none
    ack_by_hand(40, edges, rdata);
    wait (sent);
    if (edges > 8) fail($sformatf("table read beside tile %0d: cfg_ack at clk_cfg edge %0d after the start", t, edges));
    if (rdata !== expected)
      fail($sformatf("table read beside tile %0d: %03h reads %08h, expected %08h", t, other, rdata, expected));
    wait_drained(3000, $sformatf("tile %0d sent %0d clk_core cycles after a table read", t, delay));
  endtask

  task automatic run_tableread();
    bench_case c;
    int paired [$];
    #(2.9);
    both_reset(RESET_MIN_NS, 10.0);
    load_case("short", c);
    require_clean(c);
    if (!c.entries.exists(9'h111) || c.entries[9'h111] == 5'd0) fail("short writes no entry for sector 1 tile 17");
    setup_case(c);
    cfg_write(table_addr(1, 230), 32'h0000001F);

    // sector 1 tile 17 under tiles below 210, then an absent entry under tiles 210 to 255
    read_in_stream(1'b0, table_addr(1, 17), 32'(c.entries[9'h111]), "table read under tag changes");
    read_in_stream(1'b1, table_addr(1, 230), 32'd0, "absent entry read under tag changes of tiles 210 to 255");

    // paired tiles, each from a cleared history, their beat 0 swept twice over the read's access
    #(1.3);
    core_reset(RESET_MIN_NS);
    braga_irc_tb_probe::lookups_held = 0;
    setup_case(c);
    for (int t = 0; t < first_repeat(c); t++) if (tile_paired(c, t)) paired.push_back(t);
    if (paired.size() == 0) fail("short has no paired tile before its first repeat");
    for (int n = 0; n < 24 && paired.size() != 0; n++) begin
      history_clear();
      read_at_lookup(c, paired[n % paired.size()], n % 12);
    end

    // a tile keeps the entry of its beat 0 when the entry is written and a table read follows inside it
    if (paired.size() != 0) begin
      longint base;
      logic [8:0] key;
      logic [8:0] other;
      key = tile_key(c, paired[0]);
      other = key ^ 9'h100;
      history_clear();
      base = beats_accepted;
      drive_hold_at = base + 6;
      send_tiles(c, paired[0], 1);
      wait_accepted(base + 6, "tile held before its entry is written");
      cfg_write(table_addr(key[8], key[7:0]), 32'(c.entries[other]));
      cfg_expect(table_addr(other[8], other[7:0]), 32'(c.entries[other]), '1, "table read inside a tile");
      drive_hold_at = -1;
      wait_drained(3000, "tile whose entry was written inside it");
      cfg_write(table_addr(key[8], key[7:0]), 32'(c.entries[key]));
    end
    check_rest(25, "tableread");
    if (braga_irc_tb_probe::design_probes == 0)
      note("held lookups not counted, since the probes are not bound in");
    else if (braga_irc_tb_probe::lookups_held == 0)
      fail("no table read met a tile's lookup");
    else
      note($sformatf("%0d lookups met a table read", braga_irc_tb_probe::lookups_held));
  endtask

  // A table read given up under rst_cfg_n at one clk_cfg edge after its start, or at give_up
  // only while still unacknowledged; a LOAD write follows from the first cycle after the release.
  int abandon_kinds [2];

  task automatic abandon_step(int give_up, bit only_unacked, logic [4:0] entry, logic [31:0] value);
    int edges;
    int read_edges;
    bit acked;
    bit reset;
    logic [31:0] rdata;
    string what;
    string outcome;
    what = $sformatf("table read given up at clk_cfg edge %0d", give_up);
    acked = 1'b0;
    reset = 1'b0;
    raise_by_hand(1'b0, table_addr(1, 17), 32'd0);
    edges = -1;
    while (edges < give_up) begin
      cfg_step();
      edges++;
      if (acked) begin
        cfg_req = 1'b0;
      end else if (cfg_ack === 1'b1) begin
        acked = 1'b1;
        read_edges = edges;
        rdata = cfg_rdata;
      end
    end
    if (!only_unacked || !acked) begin
      cfg_reset(RESET_MIN_NS);
      reset = 1'b1;
    end else if (cfg_req) begin
      cfg_step();
      cfg_req = 1'b0;
    end
    abandon_kinds[acked]++;
    if (acked && read_edges > 8) fail($sformatf("%s: cfg_ack at clk_cfg edge %0d after the start", what, read_edges));
    if (acked && rdata !== 32'(entry)) fail($sformatf("%s: read %08h, expected %08h", what, rdata, entry));
    if (!acked && only_unacked) fail($sformatf("%s: no cfg_ack by then", what));

    // The write is held from the release. The clk_cfg side leaves reset at edge 2 and sees the
    // core out of reset through its two-flop synchronizer at edge 4, so the write starts by edge 5.
    if (reset) begin
      cfg_req = 1'b1;
      cfg_we = 1'b1;
      cfg_addr = A_LOAD;
      cfg_wdata = value;
      edges = 0;
      do begin
        cfg_step();
        edges++;
      end while (cfg_ack !== 1'b1 && edges < 1000);
      rdata = cfg_rdata;
      outcome = "no LOAD write acknowledge";
      if (cfg_ack === 1'b1)
        outcome = $sformatf("LOAD write acknowledged at clk_cfg edge %0d after the release with cfg_rdata %08h", edges,
                            rdata);
      if (cfg_ack !== 1'b1)
        fail($sformatf("%s: no cfg_ack for the LOAD write that follows", what));
      else if (edges > 13)
        fail($sformatf("%s: the LOAD write that follows is acknowledged at clk_cfg edge %0d after the release, later than 13",
                       what, edges));
      if (cfg_ack === 1'b1 && rdata !== 32'd0)
        fail($sformatf("%s: the LOAD write that follows returned cfg_rdata %08h", what, rdata));
      cfg_step();
      cfg_req = 1'b0;
      cfg_busy = 1'b0;
    end else begin
      cfg_busy = 1'b0;
      cfg_write(A_LOAD, value);
      outcome = "no reset, LOAD written";
    end
    note($sformatf("%s: %s, %s", what, acked ? $sformatf("read acknowledged at edge %0d", read_edges) : "no read acknowledge",
                   outcome));
    cfg_expect(A_LOAD, value, '1, {what, ", LOAD written after it"});
  endtask

  task automatic run_readabandon();
    bench_case c;
    logic [4:0] entry;
    int errors_before;
    #(2.9);
    both_reset(RESET_MIN_NS, 10.0);
    errors_before = errors;
    load_case("short", c);
    require_clean(c);
    entry = c.entries.exists(9'h111) ? c.entries[9'h111] : 5'd0;
    if (entry == 5'd0) fail("short writes no entry for sector 1 tile 17");
    setup_case(c);
    for (int n = 0; n < 3000; n++) push_made_beat(stream_tag(n, 1'b0), n);
    wait_accepted(beats_accepted + 20, "stream of tag changes");

    // a master that gives up at edge 10 without an acknowledge, then a reset at each edge up to the 8th
    abandon_kinds = '{0, 0};
    abandon_step(10, 1'b1, entry, 32'h00001234);
    for (int i = 0; i <= 8 && errors == errors_before; i++) abandon_step(i, 1'b0, entry, 32'h0000A5A0 + i);
    if (drive_q.size() == 0) fail("the stream of tag changes ended before the last reset");
    wait_drained(5000, "stream of tag changes");
    note($sformatf("table reads given up: %0d before cfg_ack, %0d after", abandon_kinds[0], abandon_kinds[1]));
    if (abandon_kinds[0] == 0) fail("no table read was given up before its acknowledge");
  endtask
