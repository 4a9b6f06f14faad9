# release 1.2's functional ECO, kept with mk/eco.mk; at commit 64d8611, where the ECO runs,
# tools/tools.mk holds this rule and the Makefile includes both

# points where a layout netlist differs from a synthesis netlist, with registers paired by name
# (clock gate copies taken as their originals) and scan held off: DIR/points/in/golden.v and
# candidate.v give DIR/points/report.json. Differing points end the check without a verdict, so
# only a missing report fails here; the report's reader judges the rest
%points/report.json: %points/in/golden.v %points/in/candidate.v
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/golden.v']" \
		"  - ['in/candidate.v']" \
		"verilog_design1_top: $(TOP)" \
		"verilog_design2_top: $(TOP)" \
		"liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(LIBS_SLOW),'$(lib)'))]" \
		"registers: paired" \
		"cloned_gates: allow" \
		"clock: [clk_core, clk_cfg]" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"search: points" \
		"max_reported_differences: 5000" \
		"threads: $(THREADS)" \
		"budget_wall_s: 1200" \
		"report_json: report.json" \
		"log_file: eqcheck.log" > $(@D)/job.yaml
	rm -f $@
	cd "$$(realpath $(@D))" && /usr/bin/time -f "eqcheck %e s %M kB" -o time.txt \
		$(EQUIVALENCE) --config job.yaml > run.log 2>&1; tail -2 run.log | cut -c1-400; cat time.txt; test -s report.json

 # trial synthesis of each legal lane count, for the sizing record
 LANE_COUNTS := 2 3 4
 .PHONY: lanes
