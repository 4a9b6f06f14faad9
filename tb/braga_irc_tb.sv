`timescale 1ns/1ps

// folder of the case folders, relative to the folder the bench runs in
`ifndef CASE_DIR
`define CASE_DIR "tests/cases/"
`endif

// Shared with the white-box probes of tb/braga_irc_probes.sv, which tb/probe_bench.tcl binds into
// the design. The runs of design.json see the ports alone, so there every count here stays 0.
package braga_irc_tb_probe;
  int macro_probes = 0;
  int design_probes = 0;
  string fault_target = "";
  int fault_kind = 0;
  int fault_bit = 0;
  bit fault_value = 1'b0;
  int fault_serial = 0;
  int fault_hits = 0;
  bit lane_busy [3] = '{1'b0, 1'b0, 1'b0};
  int lane_holds [3] = '{0, 0, 0};
  longint lane_hold_sum [3] = '{0, 0, 0};
  int lane_hold_min [3] = '{0, 0, 0};
  int lane_hold_max [3] = '{0, 0, 0};
  int lookups_held = 0;
endpackage

module braga_irc_tb;

  localparam int MAX_IN = 16384;
  localparam int MAX_OUT = 12288;
  localparam int MAX_CFG = 4096;
  localparam real CFG_PERIOD = 25.0;
  localparam real CFG_DRIVE = 2.0;
  localparam real CFG_SAMPLE = 3.0;
  localparam real RESET_MIN_NS = 100.0;
  localparam int SLOT_TILES = 420;
  localparam int TILE_BEATS = 12;
  localparam int OUT_BEATS = 8;

  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CTRL = 16'h0004;
  localparam logic [15:0] A_STATUS = 16'h0008;
  localparam logic [15:0] A_ERRORS = 16'h000C;
  localparam logic [15:0] A_BIST_CTRL = 16'h0010;
  localparam logic [15:0] A_BIST_STATUS = 16'h0014;
  localparam logic [15:0] A_LOAD = 16'h0018;
  localparam logic [15:0] A_FIRST = 16'h001C;
  localparam logic [15:0] A_TABLE = 16'h1000;

  localparam logic [31:0] ID_VALUE = 32'h49524301;
  localparam logic [31:0] CTRL_RESET = 32'h00000022;
  localparam logic [31:0] STATUS_RESET = 32'h00040000;
  localparam logic [31:0] LOAD_RESET = 32'h00000008;
  localparam logic [31:0] FIRST_RESET = 32'h00000000;
  localparam logic [31:0] FIRST_MASK = 32'h00003F3F;
  // FIRST for LOAD 39, the specification's setting at the workload's noise
  localparam logic [31:0] FIRST_LOAD39 = 32'h00000412;
  localparam logic [31:0] CTRL_MASK = 32'h00000073;
  localparam logic [31:0] STATUS_BUSY = 32'h00010000;
  localparam logic [31:0] STATUS_BIST = 32'h00020000;
  localparam logic [31:0] STATUS_BLOCKED = 32'h00040000;

  // clocks
  real core_period;
  logic clk_core;
  logic clk_cfg;
  longint core_cycle;

  // ports
  logic        rst_core_n;
  logic        rst_cfg_n;
  logic        smp_valid;
  wire         smp_ready;
  logic [95:0] smp_data;
  logic [11:0] smp_tag;
  wire         sym_valid;
  logic        sym_ready;
  wire  [63:0] sym_data;
  wire  [11:0] sym_tag;
  logic        cfg_req;
  logic        cfg_we;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  braga_irc dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_cfg_n),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .smp_data   (smp_data),
    .smp_tag    (smp_tag),
    .sym_valid  (sym_valid),
    .sym_ready  (sym_ready),
    .sym_data   (sym_data),
    .sym_tag    (sym_tag),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  `include "braga_irc_tb_lib.svh"
  `include "braga_irc_tb_runs.svh"

  initial begin
    core_period = 7.518;
    void'($value$plusargs("period_ns=%f", core_period));
    clk_core = 1'b0;
    #(core_period / 2.0);
    forever begin
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  // clk_cfg starts off phase so that the two clocks drift
  initial begin
    clk_cfg = 1'b0;
    #3.1;
    forever begin
      clk_cfg = 1'b1;
      #(CFG_PERIOD / 2.0);
      clk_cfg = 1'b0;
      #(CFG_PERIOD / 2.0);
    end
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // clk_core runs through every core reset for at least 13 edges (100 ns), so a flip-flop that
  // only loads a value held at 0 in reset is cleared by it; +core_reset_ns shortens the bench's resets
  int reset_edges;
  int reset_edges_min;

  initial begin
    reset_edges = 0;
    reset_edges_min = 13;
  end

  always @(negedge rst_core_n) reset_edges = 0;

  always @(posedge clk_core) if (rst_core_n === 1'b0) reset_edges++;

  always @(posedge rst_core_n) begin
    if (monitors_on)
      assert (reset_edges >= reset_edges_min)
        else $error("core reset held for %0d clk_core edges, fewer than %0d", reset_edges, reset_edges_min);
  end

  // Each run is a process of its own, because the simulator compiles a process with every task
  // it calls inlined, and one process for all runs takes the compiler most of an hour.
  event run_start;

  initial begin
    int seed;
    longint limit;
    core_cycle = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    test_name = "none";
    void'($value$plusargs("test=%s", test_name));
    limit = watchdog_cycles(test_name);
    fork
      begin
        repeat (limit) @(posedge clk_core);
        fail($sformatf("watchdog: run did not end within %0d clk_core cycles", limit));
        $display("BENCH FAIL %s: %0d errors", test_name, errors);
        $finish;
      end
    join_none
    bench_init();
    case (test_name)
      "workload", "latency", "mixed", "backpressure", "regs", "resets", "bist", "errors", "noisefree",
      "bistdrain", "bistfault", "cases", "firstslot", "tableread", "readabandon":
        -> run_start;
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
        finish_run();
      end
    endcase
  end

  initial begin
    @(run_start);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "latency") begin
      run_latency();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "mixed") begin
      run_mixed();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "backpressure") begin
      run_backpressure();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "regs") begin
      run_regs();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "resets") begin
      run_resets();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "bist") begin
      run_bist();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "errors") begin
      run_errors();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "noisefree") begin
      run_noisefree();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "bistdrain") begin
      run_bistdrain();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "cases") begin
      run_cases();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "firstslot") begin
      run_firstslot();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "bistfault") begin
      run_bistfault();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "tableread") begin
      run_tableread();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "readabandon") begin
      run_readabandon();
      finish_run();
    end
  end

endmodule
