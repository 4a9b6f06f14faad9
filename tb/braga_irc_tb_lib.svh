  string test_name;
  int errors;
  int errors_max = 20;
  bit monitors_on;

  // test vectors
  class bench_case;
    string name;
    logic [107:0] beats [$];
    logic [75:0]  outs [$];
    logic [75:0]  alts [$];
    logic [47:0]  sents [$];
    logic [15:0]  cfg_addr [$];
    logic [31:0]  cfg_data [$];
    int           meta [string];
    int           meta_last [string];
    string        meta_line [string];
    bit           clean;
    int           tiles;
    logic [4:0]   entries [logic [8:0]];
    bit           lower;
    int           write_line [$];
    logic [15:0]  write_addr [$];
    logic [31:0]  write_data [$];
    bit           fresh [$];
  endclass

  logic [108:0] in_file [MAX_IN];
  logic [76:0]  out_file [MAX_OUT];
  logic [32:0]  cfg_file [MAX_CFG];
  logic [48:0]  sent_file [MAX_OUT];
  logic [1:0]   fresh_file [MAX_OUT];

  // expected tile at the symbol port
  class exp_tile;
    logic [75:0] main [OUT_BEATS];
    logic [75:0] alt [OUT_BEATS];
    bit          has_alt;
    int          tile_id;
    string       what;
    logic [47:0] sent [OUT_BEATS];
    bit          has_sent;
    string       setting_main;
    string       setting_alt;
    logic [75:0] second [OUT_BEATS];
    bit          has_second;
    string       second_what;
    bit          fresh;
    bit          first_slot;
    realtime     first_out;
  endclass

  typedef struct packed {
    logic [107:0] beat;
    logic [31:0]  id;
    logic         first;
    logic         last;
  } drive_item_t;

  typedef struct packed {
    logic        we;
    logic [15:0] addr;
    logic [31:0] data;
  } cfg_op_t;

  // sample driver state
  drive_item_t drive_q [$];
  int          drive_gap_pct;
  longint      drive_hold_at;
  longint      beats_accepted;
  longint      last_progress;
  int          next_tile_id;
  realtime     tile_first_time [int];
  longint      tile_last_cycle [int];
  realtime     last_accept_time;

  // framing as seen at the port, for the open tile rule
  bit          track_open;
  logic [11:0] track_tag;
  int          track_count;
  bit          track_check;

  // symbol monitor state
  exp_tile     exp_q [$];
  int          out_beat;
  bit          match_main;
  bit          match_alt;
  bit          sym_hold;
  int          sym_stall_pct;
  bit          sym_burst;
  int          sym_run;
  bit          sym_run_level;
  bit          sym_was_stalled;
  logic [75:0] sym_stalled_word;
  longint      tiles_done;
  longint      last_out_cycle;
  longint      done_cycle [$];
  bit          record_done;

  // latency
  bit          latency_on;
  longint      latency_max;
  longint      latency_min;
  int          latency_count;

  // a CTRL change under traffic
  bit          window_on;
  bit          window_switched;
  realtime     window_req_time;
  realtime     window_ack_time;
  int          window_new_tiles;
  int          window_old_tiles;

  // register port state
  bit          cfg_busy;
  cfg_op_t     cfg_ops [$];
  logic [31:0] cfg_results [$];
  int          cfg_requests;
  int          cfg_served;
  int          cfg_master_state;
  int          cfg_op_index;
  int          cfg_cycles;
  int          cfg_bound;
  realtime     cfg_last_ack_time;
  realtime     cfg_last_raise_time;
  bit          cfg_prev_ack;
  logic [31:0] cfg_prev_rdata;

  // gain against the sent symbols, by case and setting
  class gain_tally;
    real projection [2];
    real power [2];
    int  count [2];
  endclass

  gain_tally   gains [string];
  real         tile_projection [2];
  real         tile_power [2];
  int          tile_count [2];
  real         core_reset_ns;

  // bist watch on smp_ready
  bit          bist_watch;
  realtime     bist_ready_high_time;
  longint      bist_ready_high_cycle;

  // FIRST as last written, and the (sector, index) pairs that have history
  logic [31:0] first_now;
  bit          hist_seen [logic [8:0]];
  int          window_kind;

  // first slot's reported and measured SINR, by feedback setting
  int          slot_setting;
  real         slot_inverse [2];
  real         slot_signal [2];
  real         slot_error [2];
  int          slot_count [2];

  function automatic longint watchdog_cycles(string name);
    case (name)
      "workload": return 400000;
      "latency": return 200000;
      "mixed": return 200000;
      "backpressure": return 300000;
      "regs": return 600000;
      "resets": return 1200000;
      "bist": return 900000;
      "errors": return 100000;
      "noisefree": return 100000;
      "bistdrain": return 200000;
      "bistfault": return 400000;
      "cases": return 200000;
      "firstslot": return 300000;
      "tableread": return 60000;
      "readabandon": return 20000;
      default: return 10000;
    endcase
  endfunction

  function automatic string access_name(logic we);
    string name;
    name = "read";
    if (we) name = "write";
    return name;
  endfunction

  function automatic string timing_name(int kind);
    string name;
    name = "after the reset";
    if (kind == 0) name = "before the reset";
    if (kind == 1) name = "early in the reset";
    return name;
  endfunction

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL %s t=%0.3fns cycle=%0d: %s", test_name, $realtime, core_cycle, message);
    if (errors >= errors_max) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endtask

  task automatic note(string message);
    $display("note %s t=%0.3fns: %s", test_name, $realtime, message);
  endtask

  task automatic finish_run();
    wait_drained(20000, "end of run");
    repeat (10) @(posedge clk_core);
    report_gain();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  task automatic bench_init();
    errors = 0;
    void'($value$plusargs("errors_max=%d", errors_max));
    monitors_on = 1'b0;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    smp_valid = 1'b0;
    smp_data = '0;
    smp_tag = '0;
    sym_ready = 1'b1;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    drive_gap_pct = 0;
    drive_hold_at = -1;
    beats_accepted = 0;
    last_progress = 0;
    next_tile_id = 0;
    last_accept_time = 0;
    track_open = 1'b0;
    track_tag = '0;
    track_count = 0;
    track_check = 1'b1;
    out_beat = 0;
    match_main = 1'b1;
    match_alt = 1'b1;
    sym_hold = 1'b0;
    sym_stall_pct = 0;
    sym_burst = 1'b0;
    sym_run = 0;
    sym_run_level = 1'b1;
    sym_was_stalled = 1'b0;
    sym_stalled_word = '0;
    tiles_done = 0;
    last_out_cycle = 0;
    record_done = 1'b0;
    latency_on = 1'b0;
    latency_max = 0;
    latency_min = 0;
    latency_count = 0;
    window_on = 1'b0;
    window_switched = 1'b0;
    window_req_time = 0;
    window_ack_time = 0;
    window_new_tiles = 0;
    window_old_tiles = 0;
    cfg_busy = 1'b0;
    cfg_requests = 0;
    cfg_served = 0;
    cfg_master_state = 0;
    cfg_op_index = 0;
    cfg_cycles = 0;
    cfg_bound = 8;
    cfg_last_ack_time = -1000.0;
    cfg_last_raise_time = 0;
    cfg_prev_ack = 1'b0;
    cfg_prev_rdata = '0;
    bist_watch = 1'b0;
    bist_ready_high_time = 0;
    bist_ready_high_cycle = 0;
    first_now = FIRST_RESET;
    hist_seen.delete();
    window_kind = 0;
    slot_setting = 0;
    slot_inverse = '{0.0, 0.0};
    slot_signal = '{0.0, 0.0};
    slot_error = '{0.0, 0.0};
    slot_count = '{0, 0};
    gains.delete();
    tile_projection = '{0.0, 0.0};
    tile_power = '{0.0, 0.0};
    tile_count = '{0, 0};
    core_reset_ns = 0;
    void'($value$plusargs("core_reset_ns=%f", core_reset_ns));
    for (int i = 0; i < MAX_IN; i++) in_file[i] = '0;
    for (int i = 0; i < MAX_OUT; i++) out_file[i] = '0;
    for (int i = 0; i < MAX_CFG; i++) cfg_file[i] = '0;

    // both resets from a defined edge before the first clock
    #1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    #1;
    monitors_on = 1'b1;
    #(4 * CFG_PERIOD + 37.3);
    rst_cfg_n = 1'b1;
    #(21.7);
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_cfg);
    if (braga_irc_tb_probe::macro_probes != 0 || braga_irc_tb_probe::design_probes != 0)
      note($sformatf("probes bound in: %0d macros, %0d design modules", braga_irc_tb_probe::macro_probes,
                     braga_irc_tb_probe::design_probes));
  endtask

  // vector files

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(string name, output bench_case c);
    string dir;
    string path;
    int fd;
    string line;
    string key;
    int value;
    int n;
    c = new();
    c.name = name;
    dir = {`CASE_DIR, name, "/"};

    path = {dir, "in.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("missing %s", path));
      return;
    end
    for (int i = 0; i < MAX_IN; i++) in_file[i] = {1'b1, 108'd0};
    $readmemh(path, in_file);
    for (int i = 0; i < MAX_IN && in_file[i][108] == 1'b0; i++) c.beats.push_back(in_file[i][107:0]);

    path = {dir, "out.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("missing %s", path));
      return;
    end
    for (int i = 0; i < MAX_OUT; i++) out_file[i] = {1'b1, 76'd0};
    $readmemh(path, out_file);
    for (int i = 0; i < MAX_OUT && out_file[i][76] == 1'b0; i++) c.outs.push_back(out_file[i][75:0]);

    path = {dir, "out_alt.hex"};
    if (file_exists(path)) begin
      for (int i = 0; i < MAX_OUT; i++) out_file[i] = {1'b1, 76'd0};
      $readmemh(path, out_file);
      for (int i = 0; i < MAX_OUT && out_file[i][76] == 1'b0; i++) c.alts.push_back(out_file[i][75:0]);
    end

    path = {dir, "sent.hex"};
    if (file_exists(path)) begin
      for (int i = 0; i < MAX_OUT; i++) sent_file[i] = {1'b1, 48'd0};
      $readmemh(path, sent_file);
      for (int i = 0; i < MAX_OUT && sent_file[i][48] == 1'b0; i++) c.sents.push_back(sent_file[i][47:0]);
    end

    path = {dir, "cfg.hex"};
    if (file_exists(path)) begin
      for (int i = 0; i < MAX_CFG; i++) cfg_file[i] = {1'b1, 32'd0};
      $readmemh(path, cfg_file);
      for (int i = 0; i + 1 < MAX_CFG && cfg_file[i][32] == 1'b0; i += 2) begin
        if (cfg_file[i + 1][32]) begin
          fail($sformatf("%s: odd number of fields", path));
          break;
        end
        c.cfg_addr.push_back(cfg_file[i][15:0]);
        c.cfg_data.push_back(cfg_file[i + 1][31:0]);
      end
    end
    foreach (c.cfg_addr[i])
      if (c.cfg_addr[i] >= A_TABLE && c.cfg_addr[i] < A_TABLE + 16'h0800)
        c.entries[9'((c.cfg_addr[i] - A_TABLE) / 4)] = c.cfg_data[i][4:0];

    // writes during the run: the in.hex line that each comes before, address and data
    path = {dir, "writes.hex"};
    if (file_exists(path)) begin
      for (int i = 0; i < MAX_CFG; i++) cfg_file[i] = {1'b1, 32'd0};
      $readmemh(path, cfg_file);
      for (int i = 0; i + 2 < MAX_CFG && cfg_file[i][32] == 1'b0; i += 3) begin
        if (cfg_file[i + 1][32] || cfg_file[i + 2][32]) begin
          fail($sformatf("%s: not three fields a line", path));
          break;
        end
        c.write_line.push_back(int'(cfg_file[i][31:0]));
        c.write_addr.push_back(cfg_file[i + 1][15:0]);
        c.write_data.push_back(cfg_file[i + 2][31:0]);
      end
    end

    // tiles without history, one flag a tile
    path = {dir, "fresh.hex"};
    if (file_exists(path)) begin
      for (int i = 0; i < MAX_OUT; i++) fresh_file[i] = 2'b10;
      $readmemh(path, fresh_file);
      for (int i = 0; i < MAX_OUT && fresh_file[i][1] == 1'b0; i++) c.fresh.push_back(fresh_file[i][0]);
    end

    path = {dir, "meta.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("missing %s", path));
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      n = $fgets(line, fd);
      if (n > 0 && $sscanf(line, "%s %d", key, value) == 2) begin
        c.meta[key] = value;
        c.meta_last[key] = last_number(line);
        c.meta_line[key] = line;
      end
    end
    $fclose(fd);

    check_meta(c, "beats", c.beats.size());
    check_meta(c, "out_beats", c.outs.size());
    if (c.alts.size() != 0 && c.alts.size() != c.outs.size())
      fail($sformatf("%s: out_alt.hex has %0d beats, out.hex %0d", name, c.alts.size(), c.outs.size()));
    if (c.sents.size() != 0 && c.sents.size() != c.outs.size())
      fail($sformatf("%s: sent.hex has %0d lines, out.hex %0d", name, c.sents.size(), c.outs.size()));
    if (c.fresh.size() != 0 && c.fresh.size() != c.outs.size() / OUT_BEATS)
      fail($sformatf("%s: fresh.hex has %0d lines for %0d output tiles", name, c.fresh.size(), c.outs.size() / OUT_BEATS));
    if (c.write_line.size() != 0) check_meta(c, "writes", c.write_line.size());
    classify_case(c);
    line = $sformatf("case %s in %s: %0d beats, %0d output beats, %0d register writes", name, dir, c.beats.size(),
                     c.outs.size(), c.cfg_addr.size());
    if (c.write_line.size() != 0) line = {line, $sformatf(" and %0d during the run", c.write_line.size())};
    if (c.clean) line = {line, ", whole tiles"};
    if (c.alts.size() != 0) line = {line, ", alternative outputs"};
    if (c.sents.size() != 0) line = {line, ", sent symbols"};
    note(line);
  endtask

  // last number of a meta.txt line, such as 33 of "first_wait_tiles 0-7 10-14 23-33"
  function automatic int last_number(string line);
    int value;
    int scale;
    int i;
    i = line.len() - 1;
    while (i >= 0 && (line.getc(i) < "0" || line.getc(i) > "9")) i--;
    value = 0;
    scale = 1;
    while (i >= 0 && line.getc(i) >= "0" && line.getc(i) <= "9") begin
      value += scale * (line.getc(i) - "0");
      scale *= 10;
      i--;
    end
    return value;
  endfunction

  // whether a meta.txt line such as "first_window_tiles 0-12 14 16" lists tile t
  function automatic bit meta_lists(string line, int t);
    int i;
    int low;
    int value;
    bit range;
    i = 0;
    while (i < line.len() && line.getc(i) != " ") i++;
    low = -1;
    value = -1;
    range = 1'b0;
    for (; i <= line.len(); i++) begin
      byte c;
      c = i < line.len() ? line.getc(i) : " ";
      if (c >= "0" && c <= "9") begin
        value = (value < 0 ? 0 : 10 * value) + (c - "0");
      end else if (c == "-" && value >= 0) begin
        low = value;
        value = -1;
        range = 1'b1;
      end else if (value >= 0) begin
        if (range ? (t >= low && t <= value) : t == value) return 1'b1;
        value = -1;
        range = 1'b0;
      end
    end
    return 1'b0;
  endfunction

  task automatic check_meta(bench_case c, string key, int actual);
    if (!c.meta.exists(key))
      fail($sformatf("%s: meta.txt has no '%s'", c.name, key));
    else if (c.meta[key] != actual)
      fail($sformatf("%s: meta.txt says %s %0d, files hold %0d", c.name, key, c.meta[key], actual));
  endtask

  // whole tiles of valid index, one output tile each, in order
  function automatic void classify_case(bench_case c);
    c.clean = 1'b0;
    c.tiles = c.beats.size() / TILE_BEATS;
    if (c.beats.size() % TILE_BEATS != 0) return;
    if (c.outs.size() != OUT_BEATS * c.tiles) return;
    for (int t = 0; t < c.tiles; t++) begin
      logic [11:0] tag;
      tag = c.beats[TILE_BEATS * t][107:96];
      if (tag[7:0] >= 8'd210) return;
      for (int b = 1; b < TILE_BEATS; b++)
        if (c.beats[TILE_BEATS * t + b][107:96] != tag) return;
      for (int b = 0; b < OUT_BEATS; b++)
        if (c.outs[OUT_BEATS * t + b][75:64] != tag) return;
    end
    c.clean = 1'b1;
  endfunction

  function automatic logic [8:0] tile_key(bench_case c, int t);
    logic [11:0] tag;
    tag = c.beats[TILE_BEATS * t][107:96];
    return {tag[8], tag[7:0]};
  endfunction

  function automatic bit case_repeats(bench_case c);
    bit seen [logic [8:0]];
    for (int t = 0; t < c.tiles; t++) begin
      if (seen.exists(tile_key(c, t))) return 1'b1;
      seen[tile_key(c, t)] = 1'b1;
    end
    return 1'b0;
  endfunction

  // tiles before the first that repeats a (sector, index)
  function automatic int first_repeat(bench_case c);
    bit seen [logic [8:0]];
    for (int t = 0; t < c.tiles; t++) begin
      if (seen.exists(tile_key(c, t))) return t;
      seen[tile_key(c, t)] = 1'b1;
    end
    return c.tiles;
  endfunction

  // first tile whose table entry in the case's configuration is paired, or unpaired
  function automatic int first_pairing(bench_case c, bit paired);
    logic [4:0] entry [logic [8:0]];
    foreach (c.cfg_addr[i])
      if (c.cfg_addr[i] >= A_TABLE && c.cfg_addr[i] < A_TABLE + 16'h0800) entry[9'((c.cfg_addr[i] - A_TABLE) / 4)] = c.cfg_data[i][4:0];
    for (int t = 0; t < c.tiles; t++)
      if ((entry.exists(tile_key(c, t)) ? entry[tile_key(c, t)][0] : 1'b0) == paired) return t;
    return -1;
  endfunction

  task automatic require_clean(bench_case c);
    if (!c.clean) fail($sformatf("case %s is not made of whole tiles with one output tile each", c.name));
  endtask

  // sending

  function automatic logic [31:0] case_ctrl(bench_case c);
    logic [31:0] ctrl;
    ctrl = CTRL_RESET;
    foreach (c.cfg_addr[i])
      if (c.cfg_addr[i] == A_CTRL) ctrl = c.cfg_data[i];
    return ctrl;
  endfunction

  function automatic logic [31:0] case_first(bench_case c);
    logic [31:0] first;
    first = FIRST_RESET;
    foreach (c.cfg_addr[i])
      if (c.cfg_addr[i] == A_FIRST) first = c.cfg_data[i] & FIRST_MASK;
    return first;
  endfunction

  function automatic bit tile_paired(bench_case c, int t);
    return c.entries.exists(tile_key(c, t)) ? c.entries[tile_key(c, t)][0] : 1'b0;
  endfunction

  // both codes of a word of a tile without history under FIRST; a code of 0 stays 0
  function automatic logic [75:0] drop_word(logic [75:0] word, logic [31:0] first, bit paired);
    int drop;
    int code;
    drop = paired ? int'($signed(first[5:0])) : int'($signed(first[13:8]));
    for (int u = 0; u < 2; u++) begin
      code = int'(word[32 * u + 24 +: 8]);
      if (code != 0) begin
        code = code - drop;
        if (code < 0) code = 0;
        if (code > 255) code = 255;
        word[32 * u + 24 +: 8] = 8'(code);
      end
    end
    return word;
  endfunction

  // The bench follows the history in input order but cannot tell a limited record, which leaves
  // its words at 0, so a case with such a tile at k above 0 is refused.
  task automatic lower_case(bench_case c);
    c.lower = 1'b1;
    if (!c.clean) fail($sformatf("%s: the bench cannot drop the codes of a case that is not made of whole tiles", c.name));
    if (case_ctrl(c)[6:4] == 3'd0) return;
    for (int t = 0; t < c.tiles; t++) begin
      bit silent;
      silent = 1'b1;
      for (int b = 0; b < OUT_BEATS; b++) if (c.outs[OUT_BEATS * t + b][63:0] != 64'd0) silent = 1'b0;
      if (silent) fail($sformatf("%s: tile %0d has words of 0, so the bench cannot follow its history", c.name, t));
    end
  endtask

  function automatic int case_load(bench_case c);
    int load;
    load = LOAD_RESET;
    foreach (c.cfg_addr[i])
      if (c.cfg_addr[i] == A_LOAD) load = c.cfg_data[i][15:0];
    return load;
  endfunction

  // the setting that out.hex holds, and the one of out_alt.hex
  function automatic string case_setting(bench_case c, bit alternative);
    logic fb_en;
    fb_en = case_ctrl(c) >> 1;
    if (c.meta.exists("alt_load"))
      return $sformatf("%s LOAD %0d", c.name, alternative ? c.meta["alt_load"] : case_load(c));
    return $sformatf("%s fb_en %0d", c.name, alternative ? !fb_en : fb_en);
  endfunction

  function automatic exp_tile make_exp(bench_case c, int t, int id, bit swap);
    exp_tile e;
    e = new();
    for (int b = 0; b < OUT_BEATS; b++) begin
      e.main[b] = swap ? c.alts[OUT_BEATS * t + b] : c.outs[OUT_BEATS * t + b];
      e.alt[b] = swap ? c.outs[OUT_BEATS * t + b] : (c.alts.size() != 0 ? c.alts[OUT_BEATS * t + b] : 'x);
      e.sent[b] = c.sents.size() != 0 ? c.sents[OUT_BEATS * t + b] : '0;
    end
    e.has_alt = 1'b0;
    e.has_sent = c.sents.size() != 0;
    e.setting_main = case_setting(c, swap);
    e.setting_alt = case_setting(c, !swap);
    e.tile_id = id;
    e.what = $sformatf("%s tile %0d", c.name, t);
    e.has_second = 1'b0;
    e.first_slot = 1'b0;

    // a case of release 1.1 sent with FIRST set, dropped where the tile is without history
    e.fresh = 1'b0;
    if (c.clean) begin
      e.fresh = !hist_seen.exists(tile_key(c, t)) || case_ctrl(c)[6:4] == 3'd0;
      hist_seen[tile_key(c, t)] = 1'b1;
    end
    if (c.lower) begin
      if (e.fresh) begin
        for (int b = 0; b < OUT_BEATS; b++) begin
          e.main[b] = drop_word(e.main[b], first_now, tile_paired(c, t));
          if (c.alts.size() != 0) e.alt[b] = drop_word(e.alt[b], first_now, tile_paired(c, t));
        end
        e.what = {e.what, $sformatf(" (without history, FIRST %08h)", first_now)};
      end
    end
    return e;
  endfunction

  task automatic push_beats(bench_case c, int t, int first_beat, int count, int id);
    drive_item_t item;
    for (int b = first_beat; b < first_beat + count; b++) begin
      item.beat = c.beats[TILE_BEATS * t + b];
      item.id = id;
      item.first = (b == 0);
      item.last = (b == TILE_BEATS - 1);
      drive_q.push_back(item);
    end
  endtask

  // whole tiles of a clean case, with their expected output
  task automatic send_tiles(bench_case c, int first, int count, bit with_alt = 1'b0, bit swap = 1'b0);
    for (int t = first; t < first + count; t++) begin
      exp_tile e;
      int id;
      id = next_tile_id++;
      e = make_exp(c, t, id, swap);
      e.has_alt = with_alt;
      exp_q.push_back(e);
      push_beats(c, t, 0, TILE_BEATS, id);
    end
  endtask

  // the whole stream as it is, expected output in groups of 8
  task automatic send_raw(bench_case c, bit swap = 1'b0);
    drive_item_t item;
    for (int b = 0; b < c.beats.size(); b++) begin
      item.beat = c.beats[b];
      item.id = -1;
      item.first = 1'b0;
      item.last = 1'b0;
      drive_q.push_back(item);
    end
    for (int t = 0; t < c.outs.size() / OUT_BEATS; t++) begin
      exp_tile e;
      e = make_exp(c, t, -1, swap);
      e.what = $sformatf("%s output tile %0d", c.name, t);
      exp_q.push_back(e);
    end
    if (c.outs.size() % OUT_BEATS != 0) fail($sformatf("%s: output beats not a multiple of 8", c.name));
  endtask

  // a beat that the bench makes up, for tiles that give no output
  task automatic push_made_beat(logic [11:0] tag, int n);
    drive_item_t item;
    item.beat = {tag, 24'(n), 72'h5a5_a5a_5a5_a5a_5a5_a5a};
    item.id = -1;
    item.first = 1'b0;
    item.last = 1'b0;
    drive_q.push_back(item);
  endtask

  task automatic wait_accepted(longint target, string what, int limit = 20000);
    longint start;
    start = core_cycle;
    while (beats_accepted < target) begin
      @(posedge clk_core);
      if (core_cycle - start > limit) begin
        fail($sformatf("%s: %0d of %0d beats accepted after %0d cycles", what, beats_accepted, target, limit));
        return;
      end
    end
  endtask

  task automatic wait_tiles_done(longint target, string what, int limit = 20000);
    while (tiles_done < target) begin
      @(posedge clk_core);
      if (core_cycle - last_progress > limit) begin
        fail($sformatf("%s: stalled at %0d of %0d output tiles", what, tiles_done, target));
        return;
      end
    end
  endtask

  // every offered beat taken and every expected tile seen
  task automatic wait_drained(int limit, string what);
    last_progress = core_cycle;
    while (drive_q.size() != 0 || exp_q.size() != 0) begin
      @(posedge clk_core);
      if (core_cycle - last_progress > limit) begin
        fail($sformatf("%s: no progress for %0d cycles, %0d beats unsent, %0d tiles expected (smp_ready %b sym_valid %b)",
                       what, limit, drive_q.size(), exp_q.size(), smp_ready, sym_valid));
        drive_q.delete();
        exp_q.delete();
        out_beat = 0;
        return;
      end
    end
  endtask

  task automatic idle_cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  // Every bench process samples the ports and drives its inputs a quarter period after the
  // rising edge, never at the edge, so that no simulator orders the bench against the DUT.
  function automatic real core_skew();
    return core_period / 4.0;
  endfunction

  logic smp_ready_seen;
  logic sym_valid_seen;

  always @(posedge clk_core) begin
    #(core_skew());
    core_tick();
  end

  task automatic core_tick();
    logic ready;
    logic out_valid;
    logic [75:0] word;
    ready = smp_ready;
    out_valid = sym_valid;
    word = {sym_tag, sym_data};
    smp_ready_seen = ready;
    sym_valid_seen = out_valid;
    if (monitors_on) begin
      if (rst_core_n === 1'b0) begin
        if (ready !== 1'b0 || out_valid !== 1'b0)
          fail($sformatf("smp_ready %b sym_valid %b during core reset", ready, out_valid));
        sym_was_stalled = 1'b0;
        track_open = 1'b0;
      end else begin
        if ($isunknown({ready, out_valid}))
          fail($sformatf("unknown smp_ready %b or sym_valid %b", ready, out_valid));
        if (track_check && track_open && ready !== 1'b1)
          fail($sformatf("smp_ready low while tile %03h is open after %0d beats", track_tag, track_count));
        if (sym_was_stalled && (out_valid !== 1'b1 || word !== sym_stalled_word))
          fail($sformatf("symbol beat %019h changed to valid %b %019h before it was taken",
                         sym_stalled_word, out_valid, word));
      end
      if (bist_watch && ready === 1'b1 && bist_ready_high_time == 0) begin
        bist_ready_high_time = $realtime;
        bist_ready_high_cycle = core_cycle;
      end
    end

    // sample beat for the coming edge
    if (rst_core_n !== 1'b1) begin
      smp_valid = 1'b0;
    end else if (drive_q.size() != 0 && beats_accepted != drive_hold_at
                 && !(drive_gap_pct != 0 && $urandom_range(99) < drive_gap_pct)) begin
      smp_valid = 1'b1;
      {smp_tag, smp_data} = drive_q[0].beat;
    end else begin
      smp_valid = 1'b0;
    end
    if (smp_valid && ready === 1'b1) accept_beat();

    // symbol beat at the coming edge
    sym_ready = next_sym_ready();
    if (monitors_on && rst_core_n === 1'b1 && out_valid === 1'b1 && sym_ready) take_output(word);
    sym_was_stalled = (rst_core_n === 1'b1 && out_valid === 1'b1 && !sym_ready);
    sym_stalled_word = word;
  endtask

  task automatic accept_beat();
    drive_item_t item;
    item = drive_q.pop_front();
    beats_accepted++;
    last_progress = core_cycle;
    last_accept_time = $realtime;
    if (item.first) tile_first_time[item.id] = $realtime;
    if (item.last) tile_last_cycle[item.id] = core_cycle;
    if (track_open && item.beat[107:96] != track_tag) track_open = 1'b0;
    if (!track_open) begin
      track_open = 1'b1;
      track_tag = item.beat[107:96];
      track_count = 0;
    end
    track_count++;
    if (track_count == TILE_BEATS) track_open = 1'b0;
  endtask

  function automatic bit next_sym_ready();
    if (sym_hold) return 1'b0;
    if (sym_burst) begin
      if (sym_run == 0) begin
        sym_run_level = !sym_run_level;
        sym_run = sym_run_level ? $urandom_range(60, 1) : $urandom_range(40, 1);
      end
      sym_run--;
      return sym_run_level;
    end
    if (sym_stall_pct != 0) return $urandom_range(99) >= sym_stall_pct;
    return 1'b1;
  endfunction

  task automatic take_output(logic [75:0] got);
    exp_tile e;
    last_progress = core_cycle;
    last_out_cycle = core_cycle;
    if (exp_q.size() == 0) begin
      fail($sformatf("unexpected symbol beat %019h", got));
      return;
    end
    e = exp_q[0];
    if (out_beat == 0) e.first_out = $realtime;
    if (e.has_sent) add_gain(got, e.sent[out_beat]);
    if (e.first_slot && e.has_sent) add_slot(got, e.sent[out_beat]);
    if (e.has_second && got !== e.second[out_beat])
      fail($sformatf("%s beat %0d: %s %019h, got %019h", e.what, out_beat, e.second_what, e.second[out_beat], got));
    if (!e.has_alt) begin
      if (got !== e.main[out_beat])
        fail($sformatf("%s beat %0d: expected %019h got %019h", e.what, out_beat, e.main[out_beat], got));
    end else begin
      if (got !== e.main[out_beat]) match_main = 1'b0;
      if (got !== e.alt[out_beat]) match_alt = 1'b0;
      if (got !== e.main[out_beat] && got !== e.alt[out_beat])
        fail($sformatf("%s beat %0d: expected %019h or %019h got %019h", e.what, out_beat, e.main[out_beat],
                       e.alt[out_beat], got));
    end
    out_beat++;
    if (out_beat == OUT_BEATS) begin
      if (e.has_alt) judge_window(e);
      if (e.has_sent) commit_gain(e.has_alt && match_alt && !match_main ? e.setting_alt : e.setting_main);
      if (latency_on && e.tile_id >= 0 && tile_last_cycle.exists(e.tile_id)) begin
        longint latency;
        latency = core_cycle - tile_last_cycle[e.tile_id];
        if (latency_count == 0 || latency > latency_max) latency_max = latency;
        if (latency_count == 0 || latency < latency_min) latency_min = latency;
        latency_count++;
      end
      if (record_done) done_cycle.push_back(core_cycle);
      tiles_done++;
      void'(exp_q.pop_front());
      out_beat = 0;
      match_main = 1'b1;
      match_alt = 1'b1;
    end
  endtask

  // Re(out conj(sent)) and |sent|^2 of each user, both Q.8; user 1 is 0 in an unpaired tile
  function automatic real soft_part(logic [11:0] value);
    return real'($signed(value));
  endfunction

  task automatic add_gain(logic [75:0] got, logic [47:0] sent);
    for (int u = 0; u < 2; u++) begin
      real out_i, out_q, sent_i, sent_q, power;
      out_i = soft_part(got[32 * u +: 12]);
      out_q = soft_part(got[32 * u + 12 +: 12]);
      sent_i = soft_part(sent[24 * u +: 12]);
      sent_q = soft_part(sent[24 * u + 12 +: 12]);
      power = sent_i * sent_i + sent_q * sent_q;
      if (power != 0.0) begin
        tile_projection[u] += out_i * sent_i + out_q * sent_q;
        tile_power[u] += power;
        tile_count[u]++;
      end
    end
  endtask

  // 1 / SINR of the code, and the sent and error power, of each user with a sent symbol
  task automatic add_slot(logic [75:0] got, logic [47:0] sent);
    for (int u = 0; u < 2; u++) begin
      real out_i, out_q, sent_i, sent_q, power;
      out_i = soft_part(got[32 * u +: 12]);
      out_q = soft_part(got[32 * u + 12 +: 12]);
      sent_i = soft_part(sent[24 * u +: 12]);
      sent_q = soft_part(sent[24 * u + 12 +: 12]);
      power = sent_i * sent_i + sent_q * sent_q;
      if (power != 0.0) begin
        slot_inverse[slot_setting] += $pow(10.0, -(real'(got[32 * u + 24 +: 8]) - 80.0) / 40.0);
        slot_signal[slot_setting] += power;
        slot_error[slot_setting] += (out_i - sent_i) * (out_i - sent_i) + (out_q - sent_q) * (out_q - sent_q);
        slot_count[slot_setting]++;
      end
    end
  endtask

  task automatic commit_gain(string setting);
    gain_tally g;
    if (!gains.exists(setting)) begin
      g = new();
      g.projection = '{0.0, 0.0};
      g.power = '{0.0, 0.0};
      g.count = '{0, 0};
      gains[setting] = g;
    end
    g = gains[setting];
    for (int u = 0; u < 2; u++) begin
      g.projection[u] += tile_projection[u];
      g.power[u] += tile_power[u];
      g.count[u] += tile_count[u];
      tile_projection[u] = 0.0;
      tile_power[u] = 0.0;
      tile_count[u] = 0;
    end
  endtask

  // mean of Re(out conj(sent)) over mean of |sent|^2, as the model's study takes it
  task automatic report_gain();
    foreach (gains[setting])
      for (int u = 0; u < 2; u++)
        if (gains[setting].count[u] != 0)
          $display("figure gain_user%0d %0.4f %s, %0d REs", u, gains[setting].projection[u] / gains[setting].power[u],
                   setting, gains[setting].count[u]);
  endtask

  // either expected file per tile, old setting before the write and new one after
  task automatic judge_window(exp_tile e);
    realtime first;
    first = tile_first_time.exists(e.tile_id) ? tile_first_time[e.tile_id] : 0;
    if (!match_main && !match_alt) begin
      fail($sformatf("%s mixes beats of both settings", e.what));
    end else if (window_kind == 2) begin
      if (match_alt && !match_main) window_new_tiles++;
      if (match_main && !match_alt) window_old_tiles++;
    end else if (match_alt && !match_main) begin
      window_switched = 1'b1;
      window_new_tiles++;
      if (window_kind == 0 && (!window_on || first < window_req_time))
        fail($sformatf("%s has the new setting though its beat 0 came before the write", e.what));
      if (window_kind == 1 && (!window_on || e.first_out < window_req_time))
        fail($sformatf("%s has the new setting though its first output beat left before the write", e.what));
    end else if (match_main && !match_alt) begin
      window_old_tiles++;
      if (window_switched) fail($sformatf("%s has the old setting after a tile with the new one", e.what));
      if (window_on && first > window_ack_time)
        fail($sformatf("%s has the old setting though its beat 0 came after the acknowledge", e.what));
    end
  endtask

  // register port, master at CFG_DRIVE after the clk_cfg edge and monitor at CFG_SAMPLE

  always @(posedge clk_cfg) begin
    #(CFG_SAMPLE);
    cfg_tick();
  end

  task automatic cfg_tick();
    logic ack;
    logic [31:0] rdata;
    ack = cfg_ack;
    rdata = cfg_rdata;
    if (monitors_on) begin
      if (rst_cfg_n === 1'b0) begin
        if (ack !== 1'b0) fail("cfg_ack high during cfg reset");
        if (rdata !== 32'd0) fail($sformatf("cfg_rdata %08h during cfg reset", rdata));
      end else begin
        if ($isunknown(ack)) fail("cfg_ack unknown");
        if (ack === 1'b1) begin
          if (cfg_req !== 1'b1) fail("cfg_ack without cfg_req");
          if (cfg_prev_ack) fail("cfg_ack high for two cycles");
          if (cfg_we === 1'b1 && rdata !== 32'd0) fail($sformatf("write returned cfg_rdata %08h", rdata));
        end else if (rdata !== cfg_prev_rdata) begin
          fail($sformatf("cfg_rdata changed from %08h to %08h outside an acknowledge", cfg_prev_rdata, rdata));
        end
      end
    end
    cfg_prev_ack = (ack === 1'b1);
    cfg_prev_rdata = rdata;
  endtask

  task automatic cfg_step();
    @(posedge clk_cfg);
    #(CFG_DRIVE);
  endtask

  // The master is one process that serves queued transfers, back to back with cfg_req kept high,
  // so that the simulator compiles the handshake once and not at every call.
  always @(posedge clk_cfg) begin
    #(CFG_DRIVE);
    cfg_master_tick();
  end

  task automatic cfg_raise();
    cfg_op_t op;
    op = cfg_ops[cfg_op_index];
    cfg_req = 1'b1;
    cfg_we = op.we;
    cfg_addr = op.addr;
    cfg_wdata = op.data;
    cfg_bound = (cfg_op_index == 0 && $realtime - cfg_last_ack_time > 6 * CFG_PERIOD - 1.0) ? 8 : 14;
    cfg_last_raise_time = $realtime;
    cfg_cycles = 0;
    cfg_master_state = 1;
  endtask

  task automatic cfg_master_tick();
    case (cfg_master_state)
      0: begin
        if (monitors_on && cfg_served != cfg_requests) begin
          cfg_op_index = 0;
          cfg_raise();
        end
      end
      1: begin
        cfg_cycles++;
        if (cfg_ack === 1'b1) begin
          if (cfg_cycles > cfg_bound)
            fail($sformatf("cfg_ack for %04h in the %0dth clk_cfg cycle after cfg_req, later than %0d", cfg_addr,
                           cfg_cycles, cfg_bound));
          cfg_last_ack_time = $realtime;
          cfg_results.push_back(cfg_rdata);
          cfg_master_state = 2;
        end else if (cfg_cycles >= 400) begin
          fail($sformatf("no cfg_ack for %s of %04h", access_name(cfg_we), cfg_addr));
          cfg_req = 1'b0;
          cfg_served = cfg_requests;
          cfg_master_state = 0;
        end
      end
      default: begin
        // the acknowledge cycle has ended
        cfg_op_index++;
        if (cfg_op_index < cfg_ops.size()) begin
          cfg_raise();
        end else begin
          cfg_req = 1'b0;
          cfg_served = cfg_requests;
          cfg_master_state = 0;
        end
      end
    endcase
  endtask

  task automatic cfg_run(cfg_op_t ops [$], output logic [31:0] rdata [$]);
    wait (!cfg_busy);
    cfg_busy = 1'b1;
    cfg_ops = ops;
    cfg_results.delete();
    cfg_requests++;
    wait (cfg_served == cfg_requests);
    rdata = cfg_results;
    cfg_busy = 1'b0;
  endtask

  task automatic cfg_write(logic [15:0] addr, logic [31:0] data);
    cfg_op_t ops [$];
    logic [31:0] rdata [$];
    ops.push_back({1'b1, addr, data});
    cfg_run(ops, rdata);
  endtask

  task automatic cfg_read(logic [15:0] addr, output logic [31:0] data);
    cfg_op_t ops [$];
    logic [31:0] rdata [$];
    ops.push_back({1'b0, addr, 32'd0});
    cfg_run(ops, rdata);
    data = rdata.size() != 0 ? rdata[0] : 'x;
  endtask

  task automatic cfg_expect(logic [15:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    cfg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read %04h = %08h, expected %08h (mask %08h)", what, addr, data, expected, mask));
  endtask

  function automatic logic [15:0] table_addr(int sector, int tile);
    return A_TABLE + 16'(4 * (256 * sector + tile));
  endfunction

  // configuration of a case, read back; enable is set last, once the table holds the case
  task automatic setup_case(bench_case c, bit check_blocked = 1'b0, longint blocked_base = 0,
                            logic [31:0] ctrl_flip = 32'd0);
    cfg_op_t ops [$];
    logic [31:0] rdata [$];
    logic [31:0] expect_data [logic [15:0]];
    logic [31:0] ctrl;
    ctrl = CTRL_RESET ^ ctrl_flip;
    foreach (c.cfg_addr[i]) begin
      logic [31:0] data;
      data = c.cfg_data[i];
      if (c.cfg_addr[i] == A_CTRL) begin
        data = data ^ ctrl_flip;
        ctrl = data;
        data = data & ~32'd1;
      end
      ops.push_back({1'b1, c.cfg_addr[i], data});
      expect_data[c.cfg_addr[i]] = data;
    end
    cfg_run(ops, rdata);

    // the register run checks the table in full, so a large case reads back a sample
    ops.delete();
    foreach (expect_data[a])
      if (expect_data.num() <= 100 || a[5:2] == 4'd0 || a < A_TABLE) ops.push_back({1'b0, a, 32'd0});
    cfg_run(ops, rdata);
    foreach (ops[i]) begin
      logic [31:0] mask;
      logic [15:0] a;
      a = ops[i].addr;
      mask = 32'd0;
      if (a == A_CTRL) mask = CTRL_MASK;
      else if (a == A_LOAD) mask = 32'h0000FFFF;
      else if (a == A_FIRST) mask = FIRST_MASK;
      else if (a >= A_TABLE && a < A_TABLE + 16'h0800 && a[1:0] == 2'b00 && a[9:2] < 8'd210) mask = 32'h1F;
      if (i < rdata.size() && (rdata[i] & mask) !== (expect_data[a] & mask))
        fail($sformatf("%s configuration: %04h reads %08h, written %08h", c.name, a, rdata[i], expect_data[a]));
    end
    if (check_blocked && beats_accepted != blocked_base)
      fail($sformatf("%0d beats taken after a core reset before enable was written", beats_accepted - blocked_base));
    if (expect_data.exists(A_FIRST)) first_now = expect_data[A_FIRST] & FIRST_MASK;
    cfg_write(A_CTRL, (ctrl & ~32'h100) | 32'd1);
  endtask

  // only the registers that one tile of a case needs, after a core reset
  task automatic setup_tile(bench_case c, int t);
    cfg_op_t ops [$];
    logic [31:0] rdata [$];
    logic [31:0] ctrl;
    logic [15:0] entry_addr;
    ctrl = CTRL_RESET;
    entry_addr = table_addr(tile_key(c, t) >> 8, tile_key(c, t) & 9'hFF);
    foreach (c.cfg_addr[i]) begin
      if (c.cfg_addr[i] == A_CTRL) ctrl = c.cfg_data[i];
      else if (c.cfg_addr[i] == A_LOAD || c.cfg_addr[i] == A_FIRST || c.cfg_addr[i] == entry_addr)
        ops.push_back({1'b1, c.cfg_addr[i], c.cfg_data[i]});
    end
    ops.push_back({1'b1, A_CTRL, (ctrl & ~32'h100) | 32'd1});
    cfg_run(ops, rdata);
  endtask

  // at rest, or the bench's view of the history is lost
  task automatic history_clear();
    logic [31:0] ctrl;
    cfg_read(A_CTRL, ctrl);
    cfg_write(A_CTRL, ctrl | 32'h100);
    hist_seen.delete();
  endtask

  task automatic first_write(logic [31:0] value);
    cfg_write(A_FIRST, value);
    first_now = value & FIRST_MASK;
  endtask

  // resets, asynchronous to both clocks

  task automatic flush_core_side();
    drive_q.delete();
    exp_q.delete();
    out_beat = 0;
    tile_projection = '{0.0, 0.0};
    tile_power = '{0.0, 0.0};
    tile_count = '{0, 0};
    match_main = 1'b1;
    match_alt = 1'b1;
    track_open = 1'b0;
    first_now = FIRST_RESET;
    hist_seen.delete();
  endtask

  // a reset release counts as an acknowledge for the latency bound of the next transfer
  task automatic core_reset(real length);
    if (core_reset_ns > 0) length = core_reset_ns;
    rst_core_n = 1'b0;
    flush_core_side();
    #(length);
    rst_core_n = 1'b1;
    cfg_last_ack_time = $realtime;
  endtask

  task automatic cfg_reset(real length);
    rst_cfg_n = 1'b0;
    cfg_req = 1'b0;
    #(0.2);
    if (cfg_ack !== 1'b0 || cfg_rdata !== 32'd0)
      fail($sformatf("cfg_ack %b cfg_rdata %08h just after rst_cfg_n fell", cfg_ack, cfg_rdata));
    #(length - 0.2);
    rst_cfg_n = 1'b1;
    cfg_last_ack_time = $realtime;
  endtask

  task automatic both_reset(real length, real skew);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    cfg_req = 1'b0;
    flush_core_side();
    #(length);
    if (skew >= 0) begin
      rst_core_n = 1'b1;
      #(skew);
      rst_cfg_n = 1'b1;
    end else begin
      rst_cfg_n = 1'b1;
      #(-skew);
      rst_core_n = 1'b1;
    end
    cfg_last_ack_time = $realtime;
  endtask

  // status at rest after a run of tiles
  task automatic check_rest(longint tiles, string what);
    logic [31:0] status;
    logic [31:0] errs;
    cfg_read(A_STATUS, status);
    if (status[15:0] !== 16'(tiles)) fail($sformatf("%s: STATUS.tiles_out %0d, expected %0d", what, status[15:0], 16'(tiles)));
    if (status[17:16] !== 2'b00) fail($sformatf("%s: STATUS %08h busy or bist_active at rest", what, status));
    cfg_read(A_ERRORS, errs);
    if (errs !== 32'd0) fail($sformatf("%s: ERRORS %08h, expected 0", what, errs));
  endtask
