# FORMAL PROOFS
# Each proof runs on copies of the RTL from FORMAL_RTL, so that another RTL version can be checked with
# FORMAL_RTL=PATH. Every engine is one solver process.

FORMAL_RTL ?= rtl
FORMAL_WORK ?= build/formal
FORMAL_SOURCES := tests/formal
SBY ?= sby

.PHONY: formal formal-fail-demo

# $(1) proof name, $(2) staging folder
define formal_proof
cd $(2) && $(SBY) -f --prefix ../$(1) $(abspath $(FORMAL_SOURCES))/$(1).sby > ../$(1).log 2>&1; status=$$?; \
  grep -E 'summary: (successful|engine.*returned|Elapsed clock)|DONE' ../$(1).log; exit $$status
endef

# REPLAY SESSION (tx_mux pick_replay term)

formal: formal-replay-session

.PHONY: formal-replay-session
formal-replay-session:
	@rm -rf $(FORMAL_WORK)/replay_session_* 
	@mkdir -p $(FORMAL_WORK)/replay_session_src
	@cp $(FORMAL_RTL)/crc16_pkg.sv $(FORMAL_RTL)/retry_remote.sv $(FORMAL_RTL)/tx_mux.sv \
	  $(FORMAL_SOURCES)/replay_session_check.sv $(FORMAL_WORK)/replay_session_src/
	@$(call formal_proof,replay_session,$(FORMAL_WORK)/replay_session_src)

# RX CAPTURE MUTANT AT THE RX FIFO (outside make formal and CI)
# The port_enable term of rx_phy_capture is not proved unobservable. abc pdr finds a reset sequence in which the
# mutant copy delivers one flit more at the RX FIFO read port, and tests/cases/capture_flush_witness.yw keeps its
# inputs. formal-capture-flush replays them with yosys sim on both copies and passes only when the outputs part.
# formal-capture-flush-search reruns the search, which took from 5 to more than 20 minutes, and rewrites the file.

CAPTURE_FLUSH_RTL := sync_cell.sv reset_sync.sv domain_reset.sv regfile_64x64.sv flit_cdc_fifo.sv rx_phy_capture.sv
CAPTURE_VALID := captured_valid <= phy_rx_valid & port_enable;
CAPTURE_MUTANT := captured_valid <= phy_rx_valid;
CAPTURE_WITNESS := tests/cases/capture_flush_witness.yw

# $(1) staging folder, $(2) sed expression applied to the copy besides the module name
define capture_flush_stage
rm -rf $(FORMAL_WORK)/capture_flush_* $(1); mkdir -p $(1); \
  cp $(addprefix $(FORMAL_RTL)/,$(CAPTURE_FLUSH_RTL)) views/fakeregfile_64x64.v \
    $(FORMAL_SOURCES)/capture_flush_pair.sv $(FORMAL_SOURCES)/capture_flush_check.sv $(1)/; \
  sed -e 's/^module rx_phy_capture (/module rx_phy_capture_mutant (/' -e '$(2)' \
    $(FORMAL_RTL)/rx_phy_capture.sv > $(1)/rx_phy_capture_mutant.sv
endef

# $(1) staging folder, $(2) model task (default model). The model task only builds the model that SBY proves, and
# sim replays the inputs on it.
define capture_flush_replay
cd $(1) && $(SBY) -f --prefix ../capture_flush $(abspath $(FORMAL_SOURCES))/capture_flush.sby $(or $(2),model) \
  > ../capture_flush.log 2>&1 || { echo "capture_flush: the model was not built (../capture_flush.log)"; exit 2; }; \
  yosys -q -p "read_rtlil ../capture_flush_$(or $(2),model)/model/design_prep.il; \
    sim -r $(abspath $(CAPTURE_WITNESS)) -scope capture_flush_check -assert" > ../capture_flush_replay.log 2>&1; \
  if grep -q 'Assertion capture_flush_check.*failed' ../capture_flush_replay.log; then \
    echo "observed    capture_flush: $$(grep -m1 -o 'Assertion capture_flush_check.*failed' ../capture_flush_replay.log)"; \
  elif grep -q ERROR ../capture_flush_replay.log; then echo "capture_flush: the replay did not run"; exit 2; \
  else echo "NOT OBSERVED capture_flush: the outputs stay equal"; exit 1; fi
endef

.PHONY: formal-capture-flush formal-capture-flush-demo formal-capture-flush-search formal-capture-flush-equal
formal-capture-flush:
	@$(call capture_flush_stage,$(FORMAL_WORK)/capture_flush_src,s/$(CAPTURE_VALID)/$(CAPTURE_MUTANT)/)
	@grep -qF '$(CAPTURE_MUTANT)' $(FORMAL_WORK)/capture_flush_src/rx_phy_capture_mutant.sv || \
	  { echo "capture_flush: the mutation did not apply"; exit 1; }
	@$(call capture_flush_replay,$(FORMAL_WORK)/capture_flush_src)

# The replay on an unchanged copy in place of the mutant must report equal outputs.
formal-capture-flush-demo:
	@$(call capture_flush_stage,$(FORMAL_WORK)/capture_flush_same,)
	@( $(call capture_flush_replay,$(FORMAL_WORK)/capture_flush_same) ); status=$$?; \
	if [ $$status -eq 1 ]; then echo "caught      capture_flush: no difference on an unchanged copy"; \
	else echo "NOT CAUGHT  capture_flush: the replay did not report equal outputs"; exit 1; fi

formal-capture-flush-search:
	@$(call capture_flush_stage,$(FORMAL_WORK)/capture_flush_src,s/$(CAPTURE_VALID)/$(CAPTURE_MUTANT)/)
	@cd $(FORMAL_WORK)/capture_flush_src && $(SBY) -f --prefix ../capture_flush \
	  $(abspath $(FORMAL_SOURCES))/capture_flush.sby search > ../capture_flush.log 2>&1; \
	grep -E 'summary: (engine.*returned|Elapsed clock|  failed assertion)|DONE' ../capture_flush.log; \
	if grep -q 'engine_0 (abc pdr) returned FAIL' ../capture_flush.log; then \
	  python3 $(abspath $(FORMAL_SOURCES))/witness_inputs.py ../capture_flush_search/engine_0/trace.yw \
	    $(abspath $(CAPTURE_WITNESS)) "make formal-capture-flush-search"; \
	else echo "capture_flush: no counterexample, $(CAPTURE_WITNESS) left as it was"; exit 1; fi

# The proof with lclk and pclk at equal periods (CLOCKS 1). One run had no result after an hour.
formal-capture-flush-equal:
	@$(call capture_flush_stage,$(FORMAL_WORK)/capture_flush_src,s/$(CAPTURE_VALID)/$(CAPTURE_MUTANT)/)
	@cd $(FORMAL_WORK)/capture_flush_src && $(SBY) -f --prefix ../capture_flush \
	  $(abspath $(FORMAL_SOURCES))/capture_flush.sby equal > ../capture_flush.log 2>&1; status=$$?; \
	grep -E 'summary: (engine.*returned|Elapsed clock|  failed assertion)|DONE' ../capture_flush.log; exit $$status

# The same pair in Verilator at fixed clock periods, over a sweep of reset timings (half periods and lclk phase in
# ps). It fails on any difference at the outputs and on a read side in RELEASED that sees FROZEN. The demo runs it
# on a copy with phy_rx_valid inverted, where it must fail.
CAPTURE_SWEEP_CLOCKS := 470,500,0 470,500,311 500,500,0 500,500,125 500,500,375 470,260,0 800,500,0 300,500,0

# $(1) staging folder, $(2) capture valid statement of the copy
define capture_flush_sweep
$(call capture_flush_stage,$(1),s/$(CAPTURE_VALID)/$(2)/); \
  cp $(FORMAL_SOURCES)/capture_flush_sweep_tb.sv $(1)/; \
  cd $(1) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module capture_flush_sweep_tb \
    -o sweep --Mdir obj -j 1 $(CAPTURE_FLUSH_RTL) fakeregfile_64x64.v \
    rx_phy_capture_mutant.sv capture_flush_pair.sv capture_flush_sweep_tb.sv > build.log 2>&1 || \
    { echo "capture_flush: the sweep did not build ($(1)/build.log)"; exit 2; }; \
  failed=0; for clocks in $(CAPTURE_SWEEP_CLOCKS); do \
    set -- $$(echo $$clocks | tr , ' '); \
    line=$$(obj/sweep +lclk_half=$$1 +pclk_half=$$2 +lclk_phase=$$3 | grep '^SWEEP'); \
    echo "$${line:-SWEEP lclk_half $$1 pclk_half $$2 lclk_phase $$3 did not finish}"; \
    echo "$$line" | grep -q 'differing 0 released_frozen 0$$' || failed=1; \
  done; exit $$failed
endef

.PHONY: formal-capture-flush-sweep formal-capture-flush-sweep-demo
formal-capture-flush-sweep:
	@$(call capture_flush_sweep,$(FORMAL_WORK)/capture_flush_sweep,$(CAPTURE_MUTANT))

formal-capture-flush-sweep-demo:
	@if ( $(call capture_flush_sweep,$(FORMAL_WORK)/capture_flush_sweep_bad,captured_valid <= ~phy_rx_valid;) ); then \
	  echo "NOT CAUGHT  capture_flush sweep: no difference with phy_rx_valid inverted"; exit 1; \
	else echo "caught      capture_flush sweep: differences with phy_rx_valid inverted"; fi

# RX FIFO RELEASE RULE (survivor 23 at the clocks of the specification)
# The mutant's extra entry is written on the edge where the RX FIFO write side freezes, and only a read side in
# RELEASED that sees FROZEN can read it. The property release says that the unchanged pair never reaches that state
# while lclk runs from about as fast as pclk to twice as fast (CLOCKS 2).
# formal-capture-flush-bounded checks it by abc bmc3 to 170 steps, which takes about 4 minutes and is a bounded
# result, so it stays out of make formal and CI. The demo runs the same check without the band (CLOCKS 0), where it
# must fail. The shortest such failure is at step 151.
# formal-capture-flush-release proves it without a bound by abc pdr. Its time depends on the load, because pdr retries
# with wall-clock limits: two runs took 8 and 13 minutes and a third had no result after an hour, so it is not in
# make formal. Also outside make formal: formal-capture-flush-release-demo replays the kept counterexample inputs,
# where the property must fail, formal-capture-flush-release-wander searches without the band and must find a
# counterexample, and formal-capture-flush-release-reach must find a trace inside the band in which the mutant
# writes its extra entry, so that the band does not make the proof empty.

# $(1) task, $(2) log name
define capture_flush_release_run
$(call capture_flush_stage,$(FORMAL_WORK)/$(2)_src,s/$(CAPTURE_VALID)/$(CAPTURE_MUTANT)/); \
  cd $(FORMAL_WORK)/$(2)_src && $(SBY) -f --prefix ../release $(abspath $(FORMAL_SOURCES))/capture_flush.sby $(1) \
    > ../$(2).log 2>&1; status=$$?; \
  grep -E 'summary: (engine.*returned|Elapsed clock|  failed assertion)|DONE' ../$(2).log
endef

.PHONY: formal-capture-flush-bounded formal-capture-flush-bounded-demo formal-capture-flush-release \
  formal-capture-flush-release-demo formal-capture-flush-release-wander formal-capture-flush-release-reach
formal-capture-flush-bounded:
	@$(call capture_flush_release_run,release_bounded,release_bounded); exit $$status

formal-capture-flush-bounded-demo:
	@$(call capture_flush_release_run,release_bounded_wander,release_bounded_wander); \
	if grep -q 'engine_0 (abc bmc3) returned FAIL' ../release_bounded_wander.log; then \
	  echo "caught      release: $$(grep -m1 -o 'failed assertion.*' ../release_bounded_wander.log)"; \
	else echo "NOT CAUGHT  release: no failure within the bound with CLOCKS 0"; exit 1; fi

formal-capture-flush-release:
	@$(call capture_flush_release_run,release,release); exit $$status

formal-capture-flush-release-demo:
	@$(call capture_flush_stage,$(FORMAL_WORK)/release_demo_src,s/$(CAPTURE_VALID)/$(CAPTURE_MUTANT)/)
	@( $(call capture_flush_replay,$(FORMAL_WORK)/release_demo_src,model_release) ) | sed 's/^observed    capture_flush/caught      release/'; \
	status=$${PIPESTATUS[0]}; [ $$status -eq 0 ] || { echo "NOT CAUGHT  release: the property held on the kept inputs"; exit 1; }

formal-capture-flush-release-wander:
	@$(call capture_flush_release_run,release_wander,release_wander); \
	if grep -q 'engine_0 (abc pdr) returned FAIL' ../release_wander.log; then echo "caught      release: CLOCKS 0"; \
	else echo "NOT CAUGHT  release: no counterexample with CLOCKS 0"; exit 1; fi

formal-capture-flush-release-reach:
	@$(call capture_flush_release_run,release_reach,release_reach); \
	if grep -q 'engine_0 (abc pdr) returned FAIL' ../release_reach.log; then echo "reached     release: extra entry written"; \
	else echo "NOT REACHED release: no extra entry inside the clock band"; exit 1; fi

# FAILURE DEMONSTRATION
# The replay proof on a retry_remote copy whose held word is kept through a parity stop, so that a word is held
# outside a session. The proof must fail on its main assertion, not on a helper.

formal-fail-demo:
	@rm -rf $(FORMAL_WORK)/broken_src $(FORMAL_WORK)/replay_session_*
	@mkdir -p $(FORMAL_WORK)/broken_src
	@cp $(FORMAL_RTL)/crc16_pkg.sv $(FORMAL_RTL)/tx_mux.sv $(FORMAL_SOURCES)/replay_session_check.sv \
	  $(FORMAL_WORK)/broken_src/
	@sed "/else if (parity_stop) begin/,/held_valid <= 1'b0;/ s/held_valid <= 1'b0;/held_valid <= 1'b1;/" \
	  $(FORMAL_RTL)/retry_remote.sv > $(FORMAL_WORK)/broken_src/retry_remote.sv
	@if cmp -s $(FORMAL_RTL)/retry_remote.sv $(FORMAL_WORK)/broken_src/retry_remote.sv; then \
	  echo "NOT CAUGHT  replay_session: the change did not apply"; exit 1; fi
	@if ( $(call formal_proof,replay_session,$(FORMAL_WORK)/broken_src) ); then \
	  echo "NOT CAUGHT  replay_session: the proof passed"; exit 1; \
	fi; \
	line=$$(grep -n 'assert (!replay_valid || replay_active)' $(FORMAL_SOURCES)/replay_session_check.sv | cut -d: -f1); \
	if grep -q "Assert failed in replay_session_check: replay_session_check.sv:$$line\." $(FORMAL_WORK)/replay_session.log; then \
	  echo "caught      replay_session: $$(grep -m1 'Assert failed' $(FORMAL_WORK)/replay_session.log | sed 's/.*Assert/Assert/')"; \
	else echo "NOT CAUGHT  replay_session: the main assertion did not fail"; exit 1; fi

