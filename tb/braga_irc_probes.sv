`timescale 1ns/1ps

// White-box probes for braga_irc_tb, bound in by tb/probe_bench.tcl and never by the runs of
// design.json, which see the ports alone. The macro probes bind to the kit's SRAM models, so
// they work on the RTL and on a flat netlist alike; the others bind to RTL modules and are
// absent from a netlist, whose registers carry other names.

// stuck bits of one two-port macro, at its read data or its address
module irc_probe_ram_2p;
  localparam string TOP = "braga_irc_tb.dut.";
  localparam string SELF = ".u_probe";

  string path;
  int serial;
  bit [31:0] data_on;
  bit [7:0] address_on;
  bit value;

  initial begin
    path = $sformatf("%m");
    path = path.substr(TOP.len(), path.len() - SELF.len() - 1);
    braga_irc_tb_probe::macro_probes++;
    serial = 0;
    data_on = '0;
    address_on = '0;
    forever begin
      wait (braga_irc_tb_probe::fault_serial != serial);
      serial = braga_irc_tb_probe::fault_serial;
      data_on = '0;
      address_on = '0;
      if (braga_irc_tb_probe::fault_target == path) begin
        value = braga_irc_tb_probe::fault_value;
        if (braga_irc_tb_probe::fault_kind == 1) data_on[braga_irc_tb_probe::fault_bit] = 1'b1;
        if (braga_irc_tb_probe::fault_kind == 2) address_on[braga_irc_tb_probe::fault_bit] = 1'b1;
        braga_irc_tb_probe::fault_hits++;
      end
    end
  end

  // port b reads, in function and in BIST
  for (genvar b = 0; b < 32; b++) begin : g_data
    always @(data_on[b] or value) begin
      if (data_on[b]) force RM_IHPSG13_2P_256x32_c2_bm_bist.B_DOUT[b] = value;
      else release RM_IHPSG13_2P_256x32_c2_bm_bist.B_DOUT[b];
    end
  end

  // the address bit of both ports behind the model's BIST multiplexer, as at the decoder
  for (genvar b = 0; b < 8; b++) begin : g_address
    always @(address_on[b] or value) begin
      if (address_on[b]) begin
        force RM_IHPSG13_2P_256x32_c2_bm_bist.i_SRAM_2P_behavioral_bm_bist.A_ADDR_MUX[b] = value;
        force RM_IHPSG13_2P_256x32_c2_bm_bist.i_SRAM_2P_behavioral_bm_bist.B_ADDR_MUX[b] = value;
      end else begin
        release RM_IHPSG13_2P_256x32_c2_bm_bist.i_SRAM_2P_behavioral_bm_bist.A_ADDR_MUX[b];
        release RM_IHPSG13_2P_256x32_c2_bm_bist.i_SRAM_2P_behavioral_bm_bist.B_ADDR_MUX[b];
      end
    end
  end
endmodule

// the same for one single-port covariance bank
module irc_probe_ram_1p;
  localparam string TOP = "braga_irc_tb.dut.";
  localparam string SELF = ".u_probe";

  string path;
  int serial;
  bit [63:0] data_on;
  bit [7:0] address_on;
  bit value;

  initial begin
    path = $sformatf("%m");
    path = path.substr(TOP.len(), path.len() - SELF.len() - 1);
    braga_irc_tb_probe::macro_probes++;
    serial = 0;
    data_on = '0;
    address_on = '0;
    forever begin
      wait (braga_irc_tb_probe::fault_serial != serial);
      serial = braga_irc_tb_probe::fault_serial;
      data_on = '0;
      address_on = '0;
      if (braga_irc_tb_probe::fault_target == path) begin
        value = braga_irc_tb_probe::fault_value;
        if (braga_irc_tb_probe::fault_kind == 1) data_on[braga_irc_tb_probe::fault_bit] = 1'b1;
        if (braga_irc_tb_probe::fault_kind == 2) address_on[braga_irc_tb_probe::fault_bit] = 1'b1;
        braga_irc_tb_probe::fault_hits++;
      end
    end
  end

  for (genvar b = 0; b < 64; b++) begin : g_data
    always @(data_on[b] or value) begin
      if (data_on[b]) force RM_IHPSG13_1P_256x64_c2_bm_bist.A_DOUT[b] = value;
      else release RM_IHPSG13_1P_256x64_c2_bm_bist.A_DOUT[b];
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_address
    always @(address_on[b] or value) begin
      if (address_on[b]) force RM_IHPSG13_1P_256x64_c2_bm_bist.i_SRAM_1P_behavioral_bm_bist.ADDR_MUX[b] = value;
      else release RM_IHPSG13_1P_256x64_c2_bm_bist.i_SRAM_1P_behavioral_bm_bist.ADDR_MUX[b];
    end
  end
endmodule

bind RM_IHPSG13_2P_256x32_c2_bm_bist irc_probe_ram_2p u_probe ();
bind RM_IHPSG13_1P_256x64_c2_bm_bist irc_probe_ram_1p u_probe ();

// Mutant 8 (the lowest free slot) shows only with 9 or more slots in use, and no run has more
// than 8 (the BRAGA-IRC interface, Sample port); +slot_bound lowers the bound.
module irc_probe_slots (
  input wire        clk,
  input wire        rst_n,
  input wire [15:0] free_mask
);
  int bound;

  initial begin
    bound = 8;
    void'($value$plusargs("slot_bound=%d", bound));
    braga_irc_tb_probe::design_probes++;
  end

  assert property (@(posedge clk) disable iff (!rst_n) $countones(~free_mask) <= bound)
    else $error("tile buffer: %0d slots in use, more than %0d", $countones(~free_mask), bound);
endmodule

bind irc_tile_buffer irc_probe_slots u_probe (.clk(clk), .rst_n(rst_n), .free_mask(free_mask));

// The free mask and the slot chosen from it load through a gate that opens only on a take or a
// release. In every cycle the mask must still take the value that the take and the releases give,
// and slot_available and slot_next must still follow it.
module irc_probe_free_list (
  input wire        clk,
  input wire        rst_n,
  input wire [15:0] free_mask,
  input wire [15:0] free_mask_next,
  input wire        slot_available,
  input wire [3:0]  slot_next
);
  function automatic [3:0] lowest(input [15:0] mask);
    lowest = 4'd0;
    for (int slot = 15; slot >= 0; slot--)
      if (mask[slot]) lowest = slot[3:0];
  endfunction

  initial braga_irc_tb_probe::design_probes++;

  assert property (@(posedge clk) disable iff (!rst_n) 1'b1 |=> free_mask == $past(free_mask_next))
    else $error("tile buffer: free mask %h, expected %h", free_mask, $past(free_mask_next));

  assert property (@(posedge clk) disable iff (!rst_n)
                   slot_available == |free_mask && slot_next == lowest(free_mask))
    else $error("tile buffer: slot %0d available %b with free mask %h", slot_next, slot_available, free_mask);
endmodule

bind irc_tile_buffer irc_probe_free_list u_free_probe (.clk(clk), .rst_n(rst_n), .free_mask(free_mask),
  .free_mask_next(free_mask_next), .slot_available(slot_available), .slot_next(slot_next));

// The idle counter's gate opens only while a BIST request is pending or the count is not 0, so
// the count must still return to 0 in the cycle after any cycle without a pending request.
module irc_probe_idle (
  input wire       clk,
  input wire       rst_n,
  input wire       bist_pending,
  input wire [8:0] idle_count
);
  initial braga_irc_tb_probe::design_probes++;

  assert property (@(posedge clk) disable iff (!rst_n) !bist_pending |=> idle_count == 9'd0)
    else $error("input: idle count %0d with no BIST request pending", idle_count);
endmodule

bind irc_input irc_probe_idle u_probe (.clk(clk), .rst_n(rst_n), .bist_pending(bist_pending),
  .idle_count(idle_count));

// Mutants 28 and 105 set write_q outside RUN. Such a write is harmless while the pattern is 0
// outside RUN, while LEAD is followed by element 1's first write at word 0 (element 1 then writes
// every word), and while TAIL comes only after the last read of the last element.
module irc_probe_mbist #(
  parameter [2:0] IDLE = 3'd0,
  parameter [2:0] PENDING = 3'd1,
  parameter [2:0] LEAD = 3'd2,
  parameter [2:0] RUN = 3'd3,
  parameter [2:0] TAIL = 3'd4,
  parameter [2:0] W0 = 3'd0,
  parameter [2:0] LAST = 3'd5
) (
  input wire        clk,
  input wire        rst_n,
  input wire [2:0]  state,
  input wire [2:0]  element,
  input wire [7:0]  address,
  input wire        write_q,
  input wire        data_q,
  input wire [13:0] select,
  input wire        last_address
);
  initial braga_irc_tb_probe::design_probes++;

  assert property (@(posedge clk) disable iff (!rst_n) state != RUN |-> data_q == 1'b0)
    else $error("mbist: pattern %b in state %0d", data_q, state);

  assert property (@(posedge clk) disable iff (!rst_n)
                   state == LEAD |=> state == RUN && element == W0 && address == 8'd0 && write_q && !data_q)
    else $error("mbist: LEAD not followed by element 1 at word 0 (state %0d element %0d address %0d)", state,
                element, address);

  assert property (@(posedge clk) disable iff (!rst_n)
                   state == TAIL && $past(state) != TAIL |-> $past(state == RUN && element == LAST && last_address))
    else $error("mbist: TAIL entered before the last read of the last element");

  assert property (@(posedge clk) disable iff (!rst_n) state == IDLE || state == PENDING |-> select == 14'd0)
    else $error("mbist: macro select %b in state %0d", select, state);

  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(select))
    else $error("mbist: macro select %b", select);
endmodule

bind irc_mbist irc_probe_mbist #(.IDLE(STATE_IDLE), .PENDING(STATE_PENDING), .LEAD(STATE_LEAD),
                                 .RUN(STATE_RUN), .TAIL(STATE_TAIL), .W0(ELEMENT_W0), .LAST(ELEMENT_LAST))
  u_probe (.clk(clk), .rst_n(rst_n), .state(state), .element(element), .address(address),
           .write_q(write_q), .data_q(data_q), .select(select), .last_address(last_address));

// Mutant 96 takes the reset off gain_last, which loads finish. finish is held at 0 while the
// estimator's reset is asserted, and the bench holds every core reset for 13 clk_core edges
// (braga_irc_tb, reset_edges), so gain_last is 0 when the reset ends.
module irc_probe_estimator (
  input wire clk,
  input wire rst_n,
  input wire finish,
  input wire gain_last
);
  initial braga_irc_tb_probe::design_probes++;

  always @(posedge clk)
    if (!rst_n) assert (finish == 1'b0) else $error("estimator: finish high in reset");

  always @(posedge rst_n)
    assert (gain_last == 1'b0) else $error("estimator: gain_last high as the reset ends");
endmodule

bind irc_estimator irc_probe_estimator u_probe (.clk(clk), .rst_n(rst_n), .finish(finish), .gain_last(gain_last));

// Mutant 15 takes the reset off a collar's check_q, which only the fail flag's update reads. The
// collar's clock runs outside a reset only while BIST selects the macro or one cycle after, and
// the first edge of each selection clears the fail flag and loads check_q, so check_q's reset
// value is never read.
module irc_probe_collar (
  input wire collar_clk,
  input wire rst_n,
  input wire first
);
  bit loaded;

  initial begin
    braga_irc_tb_probe::design_probes++;
    loaded = 1'b0;
  end

  always @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else begin
      assert (loaded || first) else $error("collar: check_q read before a BIST selection loaded it");
      loaded <= 1'b1;
    end
  end
endmodule

bind irc_mbist_collar irc_probe_collar u_probe (.collar_clk(collar_clk), .rst_n(rst_n), .first(bist_en && !selected));

// lane hold, from the cycle of coef_load to the first cycle with lane_free high again
module irc_probe_lane #(
  parameter LANE = 0
) (
  input wire clk,
  input wire rst_n,
  input wire coef_load,
  input wire lane_free
);
  bit holding;
  int cycles;

  initial begin
    braga_irc_tb_probe::design_probes++;
    braga_irc_tb_probe::lane_holds[LANE] = 0;
    braga_irc_tb_probe::lane_hold_sum[LANE] = 0;
    holding = 1'b0;
  end

  always @(posedge clk) begin
    braga_irc_tb_probe::lane_busy[LANE] = rst_n && !lane_free;
    if (!rst_n) begin
      holding = 1'b0;
    end else if (coef_load) begin
      holding = 1'b1;
      cycles = 0;
    end else if (holding) begin
      cycles++;
      if (lane_free) begin
        holding = 1'b0;
        if (braga_irc_tb_probe::lane_holds[LANE] == 0 || cycles < braga_irc_tb_probe::lane_hold_min[LANE])
          braga_irc_tb_probe::lane_hold_min[LANE] = cycles;
        if (braga_irc_tb_probe::lane_holds[LANE] == 0 || cycles > braga_irc_tb_probe::lane_hold_max[LANE])
          braga_irc_tb_probe::lane_hold_max[LANE] = cycles;
        braga_irc_tb_probe::lane_holds[LANE]++;
        braga_irc_tb_probe::lane_hold_sum[LANE] += cycles;
      end
    end
  end
endmodule

bind irc_lane irc_probe_lane #(.LANE(INDEX)) u_probe (.clk(clk), .rst_n(rst_n), .coef_load(coef_load),
                                                      .lane_free(lane_free));

// Every register access is performed in the cycle after its capture, and the table's read port
// serves a table read first. A lookup that meets one is held, and every lookup that is not held
// must take the table's entry at the looked-up address in the next cycle. Held lookups are
// counted for the run tableread.
module irc_probe_regs (
  input wire       clk,
  input wire       rst_n,
  input wire       capture,
  input wire       access_active,
  input wire       access_done,
  input wire       ack_level,
  input wire       lookup_request,
  input wire       lookup_held,
  input wire [4:0] looked_up,
  input wire [4:0] lookup_entry
);
  initial braga_irc_tb_probe::design_probes++;

  always @(posedge clk) if (rst_n && lookup_held) braga_irc_tb_probe::lookups_held++;

  assert property (@(posedge clk) disable iff (!rst_n) capture |=> access_done)
    else $error("regs: access not performed in the cycle after its capture");

  assert property (@(posedge clk) disable iff (!rst_n) access_done |=> !access_active && ack_level)
    else $error("regs: access longer than one cycle, or not acknowledged");

  assert property (@(posedge clk) disable iff (!rst_n) access_active |-> $past(capture))
    else $error("regs: access without a capture in the cycle before");

  assert property (@(posedge clk) disable iff (!rst_n) lookup_request && !lookup_held |=> lookup_entry == $past(looked_up))
    else $error("regs: lookup took entry %02h, the table holds %02h", lookup_entry, $past(looked_up));
endmodule

bind irc_regs irc_probe_regs u_probe (.clk(clk_core), .rst_n(rst_core_n), .capture(capture),
  .access_active(access_active), .access_done(access_done), .ack_level(ack_level),
  .lookup_request(lookup_request), .lookup_held(lookup_held),
  .looked_up(entry_value[{lookup_sector, lookup_index}]), .lookup_entry(lookup_entry));

// A held lookup is repeated in the next cycle, and the entry that the table returns joins the
// descriptor of the set being filled a cycle later, unless a new tile's beat 0 takes that set.
// Descriptor bits 20 to 16 hold the paired bit and both constellations in the entry's order.
module irc_probe_lookup (
  input wire       clk,
  input wire       rst_n,
  input wire       lookup_request,
  input wire       lookup_held,
  input wire       entry_pending,
  input wire       entry_set,
  input wire       first_set,
  input wire [4:0] lookup_entry,
  input wire [4:0] desc_entry0,
  input wire [4:0] desc_entry1
);
  initial braga_irc_tb_probe::design_probes++;

  assert property (@(posedge clk) disable iff (!rst_n) lookup_held |=> lookup_request && !lookup_held)
    else $error("input: held lookup not repeated in the next cycle");

  assert property (@(posedge clk) disable iff (!rst_n) $past(lookup_held, 2) |-> entry_pending)
    else $error("input: no entry pending two cycles after a held lookup");

  assert property (@(posedge clk) disable iff (!rst_n)
                   entry_pending && !first_set |=> (($past(entry_set) ? desc_entry1 : desc_entry0) == $past(lookup_entry)))
    else $error("input: descriptor of set %0d holds entry %02h, the lookup gave %02h", $past(entry_set),
                $past(entry_set) ? desc_entry1 : desc_entry0, $past(lookup_entry));
endmodule

bind irc_input irc_probe_lookup u_lookup_probe (.clk(clk), .rst_n(rst_n), .lookup_request(lookup_request),
  .lookup_held(lookup_held), .entry_pending(entry_pending), .entry_set(entry_set),
  .first_set(first_set0 | first_set1), .lookup_entry(lookup_entry), .desc_entry0(desc_set0[20:16]),
  .desc_entry1(desc_set1[20:16]));
