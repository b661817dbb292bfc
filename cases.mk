# ------------------------------------------------------------------
# cases.mk  cases of both speed grades, written and run
# ------------------------------------------------------------------

# Each grade's cases are written at the periods of its design
# description, into the folder that its bench reads.
CASES_GRADES          := standard fast
CASES_DESIGN_standard := design.json
CASES_DESIGN_fast     := design_fast.json
CASES_FOLDER_standard := tests/cases
CASES_FOLDER_fast     := tests/cases_fast

CASES_WRITTEN  := $(CHECKS)/cases-grades
CASES_FAST_CUT := $(CHECKS)/cases-fast-cut
CASES_SOURCES  := model/gen_cases.py $(wildcard model/fellhorn/*.py)

# clk_core, clk_fe and clk_host periods of a design description
design_periods = python3 -c 'import json, sys; clocks = {clock["port"]: clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"]}; \
	print(clocks["clk_core"], clocks["clk_fe"], clocks["clk_host"])' $(1)

# grade, output folder
write_grade = periods=$$($(call design_periods,$(CASES_DESIGN_$(1)))) \
	&& python3 model/gen_cases.py --grade $(1) --periods $$periods --output $(2)

# ==================================================================
# cases as written
# ==================================================================

# Both grades are written afresh and must equal the committed folders
# file for file. cases-check also compares the standard grade's folder
# with release 2.1.
.PHONY: cases-fast-check cases-fast-check-fault

compare_grade = if diff -r -x README.rst $(1) $(2) > /dev/null; then echo "cases: $(2) equals the $(3) grade as written"; \
	else echo "cases: FAIL $(2) differs from the $(3) grade as written"; diff -rq -x README.rst $(1) $(2) | head -5; exit 1; fi

$(CASES_WRITTEN)/written: $(CASES_SOURCES) design.json design_fast.json
	@rm -rf $(CASES_WRITTEN) && mkdir -p $(CASES_WRITTEN)
	@status=0; jobs=; \
	$(foreach grade,$(CASES_GRADES),($(call write_grade,$(grade),$(CASES_WRITTEN)/$(grade)) > $(CASES_WRITTEN)/$(grade).log 2>&1) & jobs="$$jobs $$!";) \
	for job in $$jobs; do wait $$job || status=1; done; \
	[ $$status -eq 0 ] || { tail -3 $(CASES_WRITTEN)/*.log; exit 1; }
	@touch $@

cases-fast-check: $(CASES_WRITTEN)/written
	@status=0; \
	$(foreach grade,$(CASES_GRADES),($(call compare_grade,$(CASES_WRITTEN)/$(grade),$(CASES_FOLDER_$(grade)),$(grade))) || status=1;) \
	exit $$status

# One sample changed in a copy of each grade's folder must fail the
# comparison
cases-fast-check-fault: $(CASES_WRITTEN)/written
	@rm -rf $(CASES_WRITTEN)/changed && mkdir -p $(CASES_WRITTEN)/changed
	@cp -r $(CASES_FOLDER_standard) $(CASES_WRITTEN)/changed/standard
	@cp -r $(CASES_FOLDER_fast) $(CASES_WRITTEN)/changed/fast
	@sed -i '3s/^\(.\)/\1\1/' $(CASES_WRITTEN)/changed/standard/reset_host/ingress.hex
	@sed -i '3s/^\(.\)/\1\1/' $(CASES_WRITTEN)/changed/fast/overrun/rx.hex
	$(call expect_failure,($(call compare_grade,$(CASES_WRITTEN)/standard,$(CASES_WRITTEN)/changed/standard,standard)),cases-fast-check)
	$(call expect_failure,($(call compare_grade,$(CASES_WRITTEN)/fast,$(CASES_WRITTEN)/changed/fast,fast)),cases-fast-check)

# ==================================================================
# host resets of reset_host at the fast grade
# ==================================================================

# The fast grade's host resets are placed with the lags measured at its
# periods. The generator stops when a reset misses its builder state,
# which the ports would not show. The standard grade's report lag, which
# lands the reset before the pick at the fast period, and an answer lag
# 20 cycles long must each stop it with the miss named.
.PHONY: cases-fast-cut cases-fast-cut-fault

# copy folder, edit of the copy's generator
write_fast_reset_host = rm -rf $(1) && mkdir -p $(1) && cp -r model $(1)/ && $(2) \
	&& periods=$$($(call design_periods,$(CASES_DESIGN_fast))) \
	&& cd $(1) && python3 model/gen_cases.py --grade fast --periods $$periods --output cases reset_host > generate.log 2>&1; \
	status=$$?; cat generate.log; exit $$status

fast_grade_line = /^ *"fast": /

cases-fast-cut:
	@$(call write_fast_reset_host,$(CASES_FAST_CUT)/good,true)
	@diff -r $(CASES_FAST_CUT)/good/cases/reset_host $(CASES_FOLDER_fast)/reset_host > /dev/null \
	  && echo "cases-fast-cut: every host reset of reset_host meets its packet at the fast grade, cases equal $(CASES_FOLDER_fast)" \
	  || { echo "cases-fast-cut: FAIL reset_host differs from $(CASES_FOLDER_fast)"; exit 1; }

cases-fast-cut-fault:
	$(call expect_failure,($(call write_fast_reset_host,$(CASES_FAST_CUT)/standard-lag, \
	  sed -i '$(fast_grade_line)s/host_reset_lag=[0-9]*/host_reset_lag=53/' $(CASES_FAST_CUT)/standard-lag/model/gen_cases.py \
	  && grep -q '"fast".*host_reset_lag=53' $(CASES_FAST_CUT)/standard-lag/model/gen_cases.py)),cases-fast-cut)
	@grep -q "reset of the report meets the builder in IDLE" $(CASES_FAST_CUT)/standard-lag/generate.log
	$(call expect_failure,($(call write_fast_reset_host,$(CASES_FAST_CUT)/long-answer-lag, \
	  sed -i '$(fast_grade_line)s/answer_reset_lag=[0-9]*/answer_reset_lag=22/' $(CASES_FAST_CUT)/long-answer-lag/model/gen_cases.py \
	  && grep -q '"fast".*answer_reset_lag=22' $(CASES_FAST_CUT)/long-answer-lag/model/gen_cases.py)),cases-fast-cut)
	@grep -q "reset of the answer meets the builder in IDLE" $(CASES_FAST_CUT)/long-answer-lag/generate.log

# ==================================================================
# bench runs of both grades
# ==================================================================

# The sixteen runs of tb/runs.txt and room_start on the RTL at each
# grade's clk_core period, and the long run at the service decimation
# at the fast grade's. Sign-off's bench takes twelve runs at most, so
# the four runs of the reset rules run here only. The bench reads its
# cases below the working folder, so a fault runs the same bench from a
# folder of its own. The simulator exits 0 after a failing bench too,
# so a run passes only on the bench's own pass line.
.PHONY: cases-bench cases-bench-fault cases-fast-bench cases-fast-bench-fault d10-fast

FAST_BENCH        := $(CHECKS)/bench-fast
FAST_BENCH_DEFINE := -DCASES_FOLDER='"$(CASES_FOLDER_fast)"'
FAST_BENCH_RUNS   := $$(sed -n 's/^+test=//p' tb/runs.txt) room_start

core_period = $(call design_periods,$(CASES_DESIGN_$(1))) | cut -d' ' -f1
fast_core_period = $(call core_period,fast)

$(FAST_BENCH)/bench: $(RTL) tb/fellhorn_mdm_tb.sv $(BENCH_MODELS)
	@mkdir -p $(FAST_BENCH)
	verilator --binary --timing -j 2 --top-module fellhorn_mdm_tb --timescale 1ns/1ps -Wno-fatal \
	  $(FAST_BENCH_DEFINE) -Mdir $(FAST_BENCH)/obj -o ../bench tb/fellhorn_mdm_tb.sv $(RTL) $(BENCH_MODELS) \
	  > $(FAST_BENCH)/build.log 2>&1 || (tail -20 $(FAST_BENCH)/build.log; exit 1)

# folder holding the cases, log folder, runs, grade
grade_bench_runs = period=$$($(call core_period,$(4))) && [ -n "$$period" ] && runs="$(3)" \
	&& rm -rf $(2) && mkdir -p $(2) && bench=$$(realpath $(BENCH_BINARY_$(4))) \
	&& logs=$$(realpath $(2)) && cd $(1) && status=0 && start=$$(date +%s.%N) \
	&& for run in $$runs; do \
	     $$bench +test=$$run +period_ns=$$period > $$logs/$$run.log 2>&1; \
	     printf "%-18s %s\n" $$run "$$(grep -m1 '^BENCH' $$logs/$$run.log)"; \
	     grep -q "^BENCH PASS" $$logs/$$run.log || status=1; \
	   done; \
	echo "$$(echo $$runs | wc -w) $$(echo $$runs | awk '{ print NF == 1 ? "run" : "runs" }') at clk_core $$period ns in \
	  $$(echo "$$(date +%s.%N) $$start" | awk '{ printf "%.1f", $$1 - $$2 }') s"; \
	exit $$status

BENCH_BINARY_standard := $(D10)/bench
BENCH_BINARY_fast     := $(FAST_BENCH)/bench
STANDARD_BENCH        := $(CHECKS)/bench-standard
fast_bench_runs        = $(call grade_bench_runs,$(1),$(2),$(3),fast)

cases-bench: $(D10)/bench
	@[ -s tb/runs.txt ] || { echo "cases-bench: FAIL tb/runs.txt lists no run"; exit 1; }
	@$(call grade_bench_runs,.,$(STANDARD_BENCH)/runs,$(FAST_BENCH_RUNS),standard)

# The fast grade's reset_host at the standard period must fail the bench
cases-bench-fault: $(D10)/bench
	@rm -rf $(STANDARD_BENCH)/fault && mkdir -p $(STANDARD_BENCH)/fault/$(CASES_FOLDER_standard)
	@cp -r $(CASES_FOLDER_fast)/reset_host $(STANDARD_BENCH)/fault/$(CASES_FOLDER_standard)/
	$(call expect_failure,($(call grade_bench_runs,$(STANDARD_BENCH)/fault,$(STANDARD_BENCH)/fault/runs,reset_host,standard)),cases-bench)

cases-fast-bench: $(FAST_BENCH)/bench
	@[ -s tb/runs.txt ] || { echo "cases-fast-bench: FAIL tb/runs.txt lists no run"; exit 1; }
	@$(call fast_bench_runs,.,$(FAST_BENCH)/runs,$(FAST_BENCH_RUNS))

# The standard grade's reset_host at the fast period must fail the bench
cases-fast-bench-fault: $(FAST_BENCH)/bench
	@rm -rf $(FAST_BENCH)/fault && mkdir -p $(FAST_BENCH)/fault/$(CASES_FOLDER_fast)
	@cp -r $(CASES_FOLDER_standard)/reset_host $(FAST_BENCH)/fault/$(CASES_FOLDER_fast)/
	$(call expect_failure,($(call fast_bench_runs,$(FAST_BENCH)/fault,$(FAST_BENCH)/fault/runs,reset_host)),cases-fast-bench)

d10-fast: $(FAST_BENCH)/bench
	@rm -f $(FAST_BENCH)/service.log
	@period=$$($(fast_core_period)) && [ -n "$$period" ] \
	  && $(FAST_BENCH)/bench +test=service +period_ns=$$period > $(FAST_BENCH)/service.log 2>&1; \
	grep "^FIGURE\|^BENCH" $(FAST_BENCH)/service.log; \
	grep -q "^BENCH PASS" $(FAST_BENCH)/service.log

# ==================================================================
# host reset lags on the RTL
# ==================================================================

# The lags that place reset_host's timed host resets are read on the RTL
# at each grade's periods, with a monitor bound into the testbench that
# prints the clk_core cycles of the timed reset's start, the window's
# close, the builder's pick of an answer and the host reset's arrival at
# the builder. Each lag must equal the generator's, and the three resets
# must meet the builder in REPORT, TELEGRAM and CONFIG.
.PHONY: cases-lags cases-lags-fault

CASES_LAGS := $(CHECKS)/cases-lags

define CASES_LAG_MONITOR
module case_lag_monitor;
  longint cycle = 0;
  logic   closed = 1'b0;
  logic   flushed = 1'b0;
  int     timed = 0;

  always @(posedge fellhorn_mdm_tb.clk_core) begin
    cycle++;
    if (fellhorn_mdm_tb.timed_state == 1 && timed == 0 && fellhorn_mdm_tb.timed_domain == 1)
      $$display("LAG %0d start %0d", cycle, fellhorn_mdm_tb.timed_delay);
    timed = fellhorn_mdm_tb.timed_state;
    if (fellhorn_mdm_tb.dut.u_capture.window_closed && !closed)
      $$display("LAG %0d close", cycle);
    closed = fellhorn_mdm_tb.dut.u_capture.window_closed;
    if (fellhorn_mdm_tb.dut.u_control.u_builder.pick_config)
      $$display("LAG %0d pick", cycle);
    if (fellhorn_mdm_tb.dut.host_reset_core && !flushed)
      $$display("LAG %0d flush %0d", cycle, fellhorn_mdm_tb.dut.u_control.u_builder.state);
    flushed = fellhorn_mdm_tb.dut.host_reset_core;
  end
endmodule

bind fellhorn_mdm_tb case_lag_monitor lag_monitor ();
endef

$(CASES_LAGS):
	@mkdir -p $@

$(CASES_LAGS)/case_lag_monitor.sv: cases.mk | $(CASES_LAGS)
	$(file >$@,$(CASES_LAG_MONITOR))

$(CASES_LAGS)/bench: $(RTL) tb/fellhorn_mdm_tb.sv $(BENCH_MODELS) $(CASES_LAGS)/case_lag_monitor.sv
	verilator --binary --timing -j 2 --top-module fellhorn_mdm_tb --timescale 1ns/1ps -Wno-fatal -DCASES_FOLDER='"cases"' \
	  -Mdir $(CASES_LAGS)/obj -o ../bench tb/fellhorn_mdm_tb.sv $(CASES_LAGS)/case_lag_monitor.sv $(RTL) $(BENCH_MODELS) \
	  > $(CASES_LAGS)/build.log 2>&1 || (tail -20 $(CASES_LAGS)/build.log; exit 1)

# Lags of a monitor log: the report's from the close that follows a long
# timed reset's start, the answer's from the pick that follows a short one
lag_figures = awk '$$1 == "LAG" && $$3 == "start" { delay = $$4; closed = 0; picked = 0 } \
	$$1 == "LAG" && $$3 == "close" && delay && !closed { closed = $$2 } \
	$$1 == "LAG" && $$3 == "pick" && delay && !picked { picked = $$2 } \
	$$1 == "LAG" && $$3 == "flush" && delay { \
	  state = $$4 == 1 ? "CONFIG" : $$4 == 2 ? "REPORT" : $$4 == 4 ? "TELEGRAM" : "IDLE"; \
	  if (delay >= 1000) printf "report %d %s\n", delay - ($$2 - closed), state; \
	  else printf "answer %d %s\n", delay - ($$2 - picked), state; \
	  delay = 0; next } \
	$$1 == "LAG" && $$3 == "flush" && !delay { printf "cut %s\n", $$4 == 1 ? "CONFIG" : $$4 == 2 ? "REPORT" : $$4 == 4 ? "TELEGRAM" : "IDLE" }' $(1)

# grade, generator folder
measure_lags = period=$$($(call design_periods,$(CASES_DESIGN_$(1))) | cut -d' ' -f1) && [ -n "$$period" ] \
	&& rm -rf $(CASES_LAGS)/$(1) && mkdir -p $(CASES_LAGS)/$(1) && ln -s $(CURDIR)/$(CASES_FOLDER_$(1)) $(CASES_LAGS)/$(1)/cases \
	&& (cd $(CASES_LAGS)/$(1) && ../bench +test=reset_host +period_ns=$$period > run.log 2>&1) \
	&& grep -q "^BENCH PASS" $(CASES_LAGS)/$(1)/run.log \
	&& lags=$$(python3 -c 'import sys; sys.path.insert(0, sys.argv[1]); import gen_cases; grade = gen_cases.GRADES[sys.argv[2]]; \
	     print(grade.host_reset_lag, grade.answer_reset_lag)' $(2) $(1)) \
	&& $(call lag_figures,$(CASES_LAGS)/$(1)/run.log) > $(CASES_LAGS)/$(1)/lags.txt \
	&& awk -v grade=$(1) -v period=$$period -v lags="$$lags" 'BEGIN { split(lags, expected, " ") } \
	  $$1 == "report" { report = $$2; met = met " " $$3 } $$1 == "answer" { answer = $$2; met = met " " $$3 } $$1 == "cut" { met = met " " $$2 } \
	  END { printf "cases-lags: %s grade at clk_core %s ns: report lag %s (generator %s), answer lag %s (generator %s), host resets meet the builder in%s\n", \
	          grade, period, report, expected[1], answer, expected[2], met; \
	        exit !(report == expected[1] && answer == expected[2] && met ~ / REPORT TELEGRAM CONFIG$$/) }' $(CASES_LAGS)/$(1)/lags.txt

cases-lags: $(CASES_LAGS)/bench
	@status=0; \
	$(foreach grade,$(CASES_GRADES),($(call measure_lags,$(grade),model)) || status=1;) \
	exit $$status

# A fast grade lag one cycle short in a copy of the generator must fail
cases-lags-fault: $(CASES_LAGS)/bench
	@rm -rf $(CASES_LAGS)/shifted && mkdir -p $(CASES_LAGS)/shifted && cp -r model/* $(CASES_LAGS)/shifted/
	sed -i '$(fast_grade_line)s/host_reset_lag=\([0-9]*\)/host_reset_lag=\1 - 1/' $(CASES_LAGS)/shifted/gen_cases.py
	grep -q '"fast".*host_reset_lag=[0-9]* - 1' $(CASES_LAGS)/shifted/gen_cases.py
	$(call expect_failure,($(call measure_lags,fast,$(CASES_LAGS)/shifted)),cases-lags)
