# Toulonet-AFS unit testbenches

POPPY ?= poppy
UNIT_DIR := build/unit

.PHONY: unit-tests unit-timer unit-register unit-extract unit-xfade unit-playback tools-check power-up

# Fail at once when a tool of the flow is missing
tools-check:
	@for tool in gatesyn laypnr eqcheck poppy verilator; do \
	  command -v $$tool > /dev/null || { echo "tools-check: $$tool is not installed" >&2; exit 1; }; \
	  echo "tools-check: $$tool found"; \
	done

unit-tests: unit-timer unit-register unit-extract unit-xfade unit-playback

# Genlocked timer over five-frame sequences, with the simulator in four states
unit-timer:
	@mkdir -p $(UNIT_DIR)
	@echo "unit-timer: tb/out_timer_tb.sv"
	@$(POPPY) sim rtl/afs_pkg.sv rtl/out_timer.sv tb/out_timer_tb.sv --top out_timer_tb --seed 1 \
	  > $(UNIT_DIR)/timer.log 2>&1 || { tail -20 $(UNIT_DIR)/timer.log; exit 1; }
	@tail -1 $(UNIT_DIR)/timer.log | grep -qx 'BENCH PASS' || { tail -20 $(UNIT_DIR)/timer.log; exit 1; }
	@echo "unit-timer: BENCH PASS"

# Register port: retry after a core reset, register-port reset alone, access after each reset, each
# also with one of the two synchronizers of rst_n released a port edge late, and, without that lag,
# each reset falling inside the capture window of an edge
unit-register:
	@mkdir -p $(UNIT_DIR)
	@for lag in none number link; do \
	  log=$(UNIT_DIR)/register_$$lag.log; \
	  echo "unit-register: tb/reg_port_tb.sv, reset lag $$lag"; \
	  $(POPPY) sim --timescale 1ns/1ps rtl/reset_sync.sv rtl/sync_cell.sv rtl/reg_port.sv tb/reg_port_tb.sv \
	    --top reg_port_tb --seed 1 +reset_lag=$$lag > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  tail -1 $$log | grep -qx 'BENCH PASS' || { tail -20 $$log; exit 1; }; \
	done
	@echo "unit-register: BENCH PASS"

# Extractor: block-number gaps, doubled packets, offer tags and the live bit
unit-extract:
	@mkdir -p $(UNIT_DIR)
	@echo "unit-extract: tb/sdi_extract_tb.sv"
	@$(POPPY) sim --timescale 1ns/1ps rtl/afs_pkg.sv rtl/sdi_extract.sv tb/sdi_extract_tb.sv \
	  --top sdi_extract_tb --seed 1 > $(UNIT_DIR)/extract.log 2>&1 || { tail -20 $(UNIT_DIR)/extract.log; exit 1; }
	@tail -1 $(UNIT_DIR)/extract.log | grep -qx 'BENCH PASS' || { tail -20 $(UNIT_DIR)/extract.log; exit 1; }
	@echo "unit-extract: BENCH PASS"

# Crossfader: held value when an input restarts with a sample in the unit
unit-xfade:
	@mkdir -p $(UNIT_DIR)
	@echo "unit-xfade: tb/xfade_tb.sv"
	@$(POPPY) sim --timescale 1ns/1ps rtl/afs_pkg.sv rtl/xfade.sv tb/xfade_tb.sv \
	  --top xfade_tb --seed 1 > $(UNIT_DIR)/xfade.log 2>&1 || { tail -20 $(UNIT_DIR)/xfade.log; exit 1; }
	@tail -1 $(UNIT_DIR)/xfade.log | grep -qx 'BENCH PASS' || { tail -20 $(UNIT_DIR)/xfade.log; exit 1; }
	@echo "unit-xfade: BENCH PASS"

# Playback: frames of N and N+1 samples against output frames of N+1 and N ticks, advances, a repeat and a drop,
# then the aging of the frame-length table against the received frame tag, restarts with a short record, the
# silence of channels that wrote a frame in part or not at all, of reads past a frame's recorded length and of a
# frame that left the window, across an input loss and mode switches.
# PLAYBACK_RTL names another copy of the RTL to run it on.
PLAYBACK_RTL ?= rtl

unit-playback:
	@mkdir -p $(UNIT_DIR)
	@echo "unit-playback: tb/slip_ctrl_tb.sv on $(PLAYBACK_RTL)"
	@$(POPPY) sim --timescale 1ns/1ps $(PLAYBACK_RTL)/afs_pkg.sv $(PLAYBACK_RTL)/slip_ctrl.sv tb/slip_ctrl_tb.sv \
	  --top slip_ctrl_tb --seed 1 > $(UNIT_DIR)/playback.log 2>&1 || { tail -20 $(UNIT_DIR)/playback.log; exit 1; }
	@tail -1 $(UNIT_DIR)/playback.log | grep -qx 'BENCH PASS' || { tail -20 $(UNIT_DIR)/playback.log; exit 1; }
	@echo "unit-playback: BENCH PASS"

# Top-level run of design review finding A6: a stored input that writes nothing while its frame tags
# come round, about 1.8 M cycles. It is too long for the sign-off's bench runs, so make test runs it
# here. The simulator prints its warning summary after the bench's last line.
STALE_BENCH := tb/afs_model.sv tb/afs_tb_pkg.sv tb/afs_tb_sdi.sv tb/afs_tb_store.sv tb/afs_tb_sync.sv \
  tb/afs_tb_sink.sv tb/afs_tb_play.sv tb/afs_tb_regs.sv tb/afs_tb.sv
.PHONY: stale-table
stale-table:
	@mkdir -p $(UNIT_DIR)
	@echo "stale-table: tb/afs_tb_stale.sv, about 1.8 M cycles"
	@$(GATE_SIM) -I tb $(RTL_ORDERED) $(STALE_BENCH) --top afs_tb --seed 1 +test=stale_table \
	  > $(UNIT_DIR)/stale_table.log 2>&1; status=$$?; \
	  grep -E 'ERROR|frames since|reads of input|FATAL' $(UNIT_DIR)/stale_table.log | head -12; \
	  last="$$(grep -v '^poppy: ' $(UNIT_DIR)/stale_table.log | tail -1)"; \
	  [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] || { echo "stale-table: BENCH FAIL, exit $$status"; exit 1; }
	@echo "stale-table: BENCH PASS"

# Top-level run of groups 3 and 4 of a stored input that stop in the middle of a frame while it plays,
# about 0.4 M cycles after a lead-in of 250,000. Like stale-table it is not among the sign-off's bench runs.
.PHONY: stopped-groups
stopped-groups:
	@mkdir -p $(UNIT_DIR)
	@echo "stopped-groups: tb/afs_tb_stopped.sv, about 0.4 M cycles"
	@$(GATE_SIM) -I tb $(RTL_ORDERED) $(STALE_BENCH) --top afs_tb --seed 1 +test=stopped_groups 2>&1 \
	  | tee $(UNIT_DIR)/stopped_groups.log \
	  | grep --line-buffered -E 'ERROR|plays frame|source 0 sends|last word|silent from|outputs of words|requests of words'; \
	  status=$${PIPESTATUS[0]}; \
	  last="$$(grep -v '^poppy: ' $(UNIT_DIR)/stopped_groups.log | tail -1)"; \
	  [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] || { echo "stopped-groups: BENCH FAIL, exit $$status"; exit 1; }
	@echo "stopped-groups: BENCH PASS"

# Top-level run of the ready level raised to 127 inside a round of stored input 0 and set back
# 3,000 cycles later, after a lead-in of 200,000 cycles; about 0.3 M cycles
.PHONY: level-change
level-change:
	@mkdir -p $(UNIT_DIR)
	@echo "level-change: tb/afs_tb_level.sv, about 0.3 M cycles"
	@$(GATE_SIM) -I tb $(RTL_ORDERED) $(STALE_BENCH) --top afs_tb --seed 1 +test=level_change 2>&1 \
	  | tee $(UNIT_DIR)/level_change.log \
	  | grep --line-buffered -E 'ERROR|plays frame|CHANNEL_CONTROL =|resynchronised|frames of input 0 from|outputs of words|level_change (passed|FAILED)'; \
	  status=$${PIPESTATUS[0]}; \
	  last="$$(grep -v '^poppy: ' $(UNIT_DIR)/level_change.log | tail -1)"; \
	  [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] || { echo "level-change: BENCH FAIL, exit $$status"; exit 1; }
	@echo "level-change: BENCH PASS"

# Top-level runs of groups 3 and 4 of both inputs that start, or stop and come back 100 sample
# periods later, in the middle of a frame after a lead-in of 250,000 cycles; about 0.75 and 0.95 M
# cycles, one run a case
RETURN_CASES ?= absent stopped
.PHONY: group-return
group-return:
	@mkdir -p $(UNIT_DIR)
	@failed=""; \
	for name in $(RETURN_CASES); do \
	  log=$(UNIT_DIR)/group_return_$$name.log; \
	  echo "group-return: tb/afs_tb_return.sv, case $$name"; \
	  $(GATE_SIM) -I tb $(RTL_ORDERED) $(STALE_BENCH) --top afs_tb --seed 1 +test=group_return +return_case=$$name 2>&1 \
	    | tee $$log \
	    | grep --line-buffered -E 'ERROR|plays frame|sources 0 and 1|judged on|must write|checked at the output|frames of input 0 with|gave .* outputs over|outputs of words|group_return (passed|FAILED)'; \
	  status=$${PIPESTATUS[0]}; \
	  last="$$(grep -v '^poppy: ' $$log | tail -1)"; \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    echo "group-return: case $$name PASS"; \
	  else \
	    echo "group-return: case $$name FAIL, exit $$status"; failed="$$failed $$name"; \
	  fi; \
	done; \
	[ -z "$$failed" ] || { echo "group-return: BENCH FAIL, cases$$failed"; exit 1; }
	@echo "group-return: BENCH PASS"

# Top-level runs of a channel that moves at the edges of the presence and warm-up rules, one run
# a case: channel 6 moves in a stall of input 0 (stalled), and channel 24 warms up with its fill
# below 0 (starved); about 0.3 and 0.42 M cycles. The SRAM model's access lines are left out of
# the log.
REJOIN_CASES ?= stalled starved
REJOIN_LINES := 'ERROR|MISMATCH|emb_ready|sends group|moves at|carries CLK|restarted|paused|warm-up|reaches 0|gave|STALLS|MISSING|group_rejoin .*(passed|FAILED)'

# Run the named cases of group_rejoin, each in a simulation of its own
define rejoin_runs
	@mkdir -p $(UNIT_DIR)
	@failed=""; \
	for name in $(2); do \
	  log=$(UNIT_DIR)/group_rejoin_$$name.log; \
	  echo "$(1): tb/afs_tb_rejoin.sv, case $$name"; \
	  $(GATE_SIM) -I tb $(RTL_ORDERED) $(STALE_BENCH) --top afs_tb --seed 1 +test=group_rejoin +rejoin_case=$$name 2>&1 \
	    | grep -av -E '^ +[0-9]+ (Reading|Writing) ' | tee $$log \
	    | grep --line-buffered -E $(REJOIN_LINES); \
	  status=$${PIPESTATUS[0]}; \
	  last="$$(grep -v '^poppy: ' $$log | tail -1)"; \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    echo "$(1): case $$name PASS"; \
	  else \
	    echo "$(1): case $$name FAIL, exit $$status"; failed="$$failed $$name"; \
	  fi; \
	done; \
	[ -z "$$failed" ] || { echo "$(1): BENCH FAIL, cases$$failed"; exit 1; }
	@echo "$(1): BENCH PASS"
endef

.PHONY: group-rejoin rejoin-in-step
group-rejoin:
	$(call rejoin_runs,group-rejoin,$(REJOIN_CASES))

# Case stalled_in_step runs stalled and also compares the rounds of channels 4 to 7, resynchronised
# on their own at the tracked position, with the others' to the bit, about 0.3 M cycles
rejoin-in-step:
	$(call rejoin_runs,rejoin-in-step,stalled_in_step)

# Top-level run of restarts after a gap of two or more packets while the 16 channels of input 0
# stand one issue apart: 48 cases, about 20 M cycles and 2.5 to 4 minutes with 4 threads. Like
# stale-table it is too long for the sign-off's bench runs, so make test runs it here, and make
# signoff runs it as a step of its own. The SRAM model's access lines are left out of the log,
# which would otherwise pass 4 GB.
.PHONY: split-restart
split-restart:
	@mkdir -p $(UNIT_DIR)
	@echo "split-restart: tb/afs_tb_split.sv, 48 cases, about 20 M cycles"
	@$(GATE_SIM) -I tb $(RTL_ORDERED) $(STALE_BENCH) --top afs_tb --seed 1 +test=split_restart 2>&1 \
	  | grep -av -E '^ +[0-9]+ (Reading|Writing) ' | tee $(UNIT_DIR)/split_restart.log \
	  | grep --line-buffered -E ': case [0-9]+ \(.*(restart in|passed|FAILED)|reads past the end|cases read|matched the'; \
	  status=$${PIPESTATUS[0]}; \
	  last="$$(grep -v '^poppy: ' $(UNIT_DIR)/split_restart.log | tail -1)"; \
	  [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] || { echo "split-restart: BENCH FAIL, exit $$status"; exit 1; }
	@echo "split-restart: BENCH PASS"

# The same 48 cases with input 1 disabled, so that nothing issues between the rounds of input 0
# and the round after a restart begins after the last channel issued
.PHONY: split-alone
split-alone:
	@mkdir -p $(UNIT_DIR)
	@echo "split-alone: tb/afs_tb_split.sv with input 1 disabled, 48 cases, about 20 M cycles"
	@$(GATE_SIM) -I tb $(RTL_ORDERED) $(STALE_BENCH) --top afs_tb --seed 1 +test=split_restart +split_alone 2>&1 \
	  | grep -av -E '^ +[0-9]+ (Reading|Writing) ' | tee $(UNIT_DIR)/split_alone.log \
	  | grep --line-buffered -E ': case [0-9]+ \(.*(restart in|passed|FAILED)|reads past the end|cases read|matched the|disabled'; \
	  status=$${PIPESTATUS[0]}; \
	  last="$$(grep -v '^poppy: ' $(UNIT_DIR)/split_alone.log | tail -1)"; \
	  [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] || { echo "split-alone: BENCH FAIL, exit $$status"; exit 1; }
	@echo "split-alone: BENCH PASS"

# Top-level power-up with rst_n alone and reg_rst_n high throughout, one run a seed, each with the
# register port starting from random two-state values drawn from the seed
POWER_SEEDS ?= $(shell seq 1 32)
power-up:
	@mkdir -p $(UNIT_DIR)
	@echo "power-up: tb/afs_tb_power.sv, seeds $(firstword $(POWER_SEEDS)) to $(lastword $(POWER_SEEDS))"
	@failed=""; \
	for seed in $(POWER_SEEDS); do \
	  log=$(UNIT_DIR)/power_$$seed.log; \
	  $(GATE_SIM) -I tb $(RTL_ORDERED) $(STALE_BENCH) --top afs_tb --seed $$seed +test=power \
	    --two-state=random:$$seed --two-state-module reg_port > $$log 2>&1; status=$$?; \
	  last="$$(grep -v '^poppy: ' $$log | tail -1)"; \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    echo "power-up: seed $$seed PASS"; \
	  else \
	    echo "power-up: seed $$seed FAIL, exit $$status"; grep -m 3 'ERROR' $$log; failed="$$failed $$seed"; \
	  fi; \
	done; \
	[ -z "$$failed" ] || { echo "power-up: BENCH FAIL, seeds$$failed"; exit 1; }
	@echo "power-up: BENCH PASS"

# Top-level runs of the group order and lost-packet cases, one simulation a case, each about 0.1 to
# 0.5 M cycles: a lost group-1 packet followed by a lost packet of group 3 (lost_pair), the same
# in a quick catch-up (catch_up_loss), packet faults, gaps and late bursts (errors_no_stop), groups
# 3 and 4 ahead of group 1 (order, order_restart) or moving ahead of it while the inputs run
# (order_change), groups 2 to 4 one to three periods behind it (order_late), a group that leaves
# out one period
# (single_pause), groups that return after a stall (stall_return), the ready level after a
# resynchronisation of a stored input (ready_after_resync) and the loss time-out at the edge of
# group 4's CH1 offer (loss_at_offer)
ORDER_CASES ?= lost_pair catch_up_loss errors_no_stop order order_change order_late order_restart single_pause stall_return ready_after_resync loss_at_offer
ORDER_LINES := 'ERROR|MISMATCH|lost|loses|faults|quick run|ahead of group 1|stop|return|pause|warmed|restart|resynchronised|rounds judged|positions|[0-9]+ moves|matched to|issues judged|sends nothing|= [0-9]+, |group_order .*(passed|FAILED)'
ORDER_FLAGS ?=

.PHONY: group-order
group-order:
	@mkdir -p $(UNIT_DIR)
	@failed=""; \
	for name in $(ORDER_CASES); do \
	  log=$(UNIT_DIR)/group_order_$$name.log; \
	  echo "group-order: tb/afs_tb_order.sv, case $$name"; \
	  $(GATE_SIM) -I tb $(RTL_ORDERED) $(STALE_BENCH) --top afs_tb --seed 1 +test=group_order +order_case=$$name \
	    $(ORDER_FLAGS) 2>&1 | grep -av -E '^ +[0-9]+ (Reading|Writing) ' | tee $$log \
	    | grep --line-buffered -E $(ORDER_LINES); \
	  status=$${PIPESTATUS[0]}; \
	  last="$$(grep -v '^poppy: ' $$log | tail -1)"; \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    echo "group-order: case $$name PASS"; \
	  else \
	    echo "group-order: case $$name FAIL, exit $$status"; failed="$$failed $$name"; \
	  fi; \
	done; \
	[ -z "$$failed" ] || { echo "group-order: BENCH FAIL, cases$$failed"; exit 1; }
	@echo "group-order: BENCH PASS"

# Top-level run of a frame of each stored input split by a second frame start 7.5 sample periods
# into it, so that the frame-locked oscillators meet phase errors within a tick of their clamp;
# about 0.22 M cycles. CLAMP_RTL names another copy of the RTL to run it on.
CLAMP_RTL ?= rtl
CLAMP_LINES := 'ERROR|source [01]|frame starts? with|running|= [0-9]+, |frame_clamp (passed|FAILED)'

.PHONY: frame-clamp
frame-clamp:
	@mkdir -p $(UNIT_DIR)
	@echo "frame-clamp: tb/afs_tb_clamp.sv on $(CLAMP_RTL), about 0.22 M cycles"
	@$(GATE_SIM) -I tb $(patsubst rtl/%,$(CLAMP_RTL)/%,$(RTL_ORDERED)) $(STALE_BENCH) --top afs_tb --seed 1 \
	  +test=frame_clamp 2>&1 | grep -av -E '^ +[0-9]+ (Reading|Writing) ' | tee $(UNIT_DIR)/frame_clamp.log \
	  | grep --line-buffered -E $(CLAMP_LINES); \
	  status=$${PIPESTATUS[0]}; \
	  last="$$(grep -v '^poppy: ' $(UNIT_DIR)/frame_clamp.log | tail -1)"; \
	  [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] || { echo "frame-clamp: BENCH FAIL, exit $$status"; exit 1; }
	@echo "frame-clamp: BENCH PASS"

# Top-level runs of groups 2 to 4 numbered in step with group 1 when packets of different groups
# come in an order that the learned lead bits take wrongly, one simulation a case: both inputs
# enabled again between groups 2 and 3 of a sample period (enable_between), group 1 away past the
# loss time while groups 2 to 4 go on (group1_away), groups interleaved in a quick start of two
# stored inputs (interleaved_start), and single packet faults with bursts of interleaved groups while
# both stored inputs play (faults_bursts); about 0.9, 0.75, 0.3 and 0.39 M cycles. A case passes only
# with its own pass line and BENCH PASS. NUMBERING_RTL names another copy of the RTL to run them on,
# and NUMBERING_FLAGS=+numbering_break=order or record makes faults_bursts fail.
NUMBERING_CASES ?= enable_between group1_away interleaved_start faults_bursts
NUMBERING_RTL ?= rtl
NUMBERING_FLAGS ?=
NUMBERING_LINES := 'ERROR|MISMATCH|source [01]|disabled|enabled|first offer|group 1|STATUS|run again|rounds compared|offered|judged|first word|warmed|burst|faults on|= [0-9]+, |group_numbering .*(passed|FAILED)'

.PHONY: group-numbering
group-numbering:
	@mkdir -p $(UNIT_DIR)
	@failed=""; \
	for name in $(NUMBERING_CASES); do \
	  log=$(UNIT_DIR)/group_numbering_$$name.log; \
	  echo "group-numbering: tb/afs_tb_numbering.sv on $(NUMBERING_RTL), case $$name"; \
	  $(GATE_SIM) -I tb $(patsubst rtl/%,$(NUMBERING_RTL)/%,$(RTL_ORDERED)) $(STALE_BENCH) --top afs_tb --seed 1 \
	    +test=group_numbering +numbering_case=$$name $(NUMBERING_FLAGS) 2>&1 \
	    | grep -av -E '^ +[0-9]+ (Reading|Writing) ' | tee $$log \
	    | grep --line-buffered -E $(NUMBERING_LINES); \
	  status=$${PIPESTATUS[0]}; \
	  last="$$(grep -v '^poppy: ' $$log | tail -1)"; \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && grep -q "group_numbering $$name passed" $$log; then \
	    echo "group-numbering: case $$name PASS"; \
	  else \
	    echo "group-numbering: case $$name FAIL, exit $$status"; failed="$$failed $$name"; \
	  fi; \
	done; \
	[ -z "$$failed" ] || { echo "group-numbering: BENCH FAIL, cases$$failed"; exit 1; }
	@echo "group-numbering: BENCH PASS"
