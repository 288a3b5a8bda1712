# Unit testbenches, run from the repository root: make -f tests/unit/unit.mk unit
#
# Each bench runs once per seed in Verilator from a random start state, and in the simulator
# from an unknown start state. The simulator's command line comes from the tools include as
# $(call unit_sim,FILES,TOP,PARAMETERS,PLUSARGS), with PARAMETERS as NAME=VALUE words. A bench
# passes when its run exits 0 and its last report line ends in PASS.
#
# A bench is added by naming it in UNIT_BENCHES and setting unit_top_NAME, unit_files_NAME and,
# where needed, unit_params_NAME and unit_cells_NAME (library files for cells in the RTL).

UNIT_BUILD  ?= build/unit
UNIT_SEEDS  ?= 1 2 3 4 5 6 7 8
UNIT_RTL    ?= rtl
# The design's revision, for the benches whose rules differ between revisions. The RTL here is
# revision 4, release 1.6's is 3 and release 1.5's is 1.
UNIT_REVISION ?= 4
UNIT_MACROS ?= macros
UNIT_CELLS  ?= $(ASAP7_PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
VERILATOR   ?= verilator
# Compile jobs of each Verilator build
UNIT_JOBS   ?= 4

# Port declarations and instances that benches share
UNIT_INCLUDE = tests/unit

UNIT_FIFO = $(addprefix $(UNIT_RTL)/,fifo_phase.sv sync_clear.sv fifo_wr_ctrl.sv fifo_rd_ctrl.sv bit_sync.sv \
              reset_sync.sv)

# Every memory wrapper clocks its macros through clock_gate, which is the kit's cell
UNIT_GATE = $(UNIT_RTL)/clock_gate.sv

UNIT_BENCHES += fifo3 fifo6 fifo3_overflow rx_lane mem primitives

unit_top_fifo3    = fifo_ctrl_tb
unit_params_fifo3 = AW=3
unit_files_fifo3  = $(UNIT_FIFO) tests/unit/fifo_ctrl_tb.sv

unit_top_fifo6    = fifo_ctrl_tb
unit_params_fifo6 = AW=6
unit_files_fifo6  = $(UNIT_FIFO) tests/unit/fifo_ctrl_tb.sv

# The elastic buffer's depth, with the overflow restart
unit_top_fifo3_overflow    = fifo_ctrl_tb
unit_params_fifo3_overflow = AW=3 OVERFLOW=1
unit_files_fifo3_overflow  = $(UNIT_FIFO) tests/unit/fifo_ctrl_tb.sv

# The restart exchange edge by edge, with chosen arrival of every crossing bit
UNIT_BENCHES += fifo_replay

unit_top_fifo_replay    = fifo_replay_tb
unit_params_fifo_replay = AW=2
unit_files_fifo_replay  = $(UNIT_FIFO) tests/unit/fifo_replay_tb.sv

unit_top_rx_lane   = rx_lane_tb
unit_files_rx_lane = $(UNIT_RTL)/rx_lane.sv $(UNIT_FIFO) tests/unit/rx_lane_tb.sv

unit_top_mem   = mem_tb
unit_files_mem = $(addprefix $(UNIT_RTL)/,desc_mem.sv pattern_mem.sv body_mem.sv tx_fifo_mem.sv) $(UNIT_GATE) \
                 $(addprefix $(UNIT_MACROS)/,fakeram7_128x64.v fakeram_256x64.v fakeregfile_64x64.v) \
                 tests/unit/mem_tb.sv
unit_cells_mem = $(UNIT_CELLS)

unit_top_primitives   = primitives_tb
unit_files_primitives = $(addprefix $(UNIT_RTL)/,reset_sync.sv bit_sync.sv) $(UNIT_GATE) tests/unit/primitives_tb.sv
unit_cells_primitives = $(UNIT_CELLS)

# One line of a result file per run
unit_record = if $(1) > $(2) 2>&1 && grep -q ' PASS$$' $(2); then echo "pass $(3)" >> $(4); \
              else echo "fail $(3)" | tee -a $(4); fi;

.PHONY: unit unit-verilator unit-sim

# A listed miss is a bench that fails on the design as it stands and stays in until the design
# meets it. Its runs are counted apart, and one that passes fails the target, so that the list is
# kept true. Revision 1's errata are misses of its own.
UNIT_MISSES_4 = tx_stop_full
UNIT_MISSES_3 = $(UNIT_MISSES_4) ingress_toggle_owed
UNIT_MISSES_1 = $(UNIT_MISSES_3) idle_level0 idle_level1 idle_level2 idle_level3 idle_level4 idle_level5 idle_level6 \
                idle_level7 ingress_room_held ingress_room_stuck ingress_room_wait ingress_room_echo tx_lane_enables \
                tx_lane_enables_stop
UNIT_MISSES ?= $(UNIT_MISSES_$(UNIT_REVISION))
unit_space := $() $()
unit_miss_pattern = $(if $(strip $(UNIT_MISSES)),^[a-z]+ [a-z]+ ($(subst $(unit_space),|,$(strip $(UNIT_MISSES))))( |$$),a^)

unit: unit-verilator unit-sim
	@results="$(UNIT_BUILD)/verilator.result $(UNIT_BUILD)/sim.result"; \
	passed=$$(cat $$results | grep '^pass' | grep -cvE '$(unit_miss_pattern)'); \
	failed=$$(cat $$results | grep '^fail' | grep -cvE '$(unit_miss_pattern)'); \
	missed=$$(cat $$results | grep '^fail' | grep -cE '$(unit_miss_pattern)'); \
	cured=$$(cat $$results | grep '^pass' | grep -cE '$(unit_miss_pattern)'); \
	echo "unit: $$passed passed, $$failed failed, $$missed listed misses ($(strip $(UNIT_MISSES))), $$cured listed misses passed"; \
	test $$failed -eq 0 -a $$cured -eq 0 -a $$passed -gt 0

unit-verilator:
	@mkdir -p $(UNIT_BUILD)
	@rm -f $(UNIT_BUILD)/verilator.result
	@touch $(UNIT_BUILD)/verilator.result
	@$(foreach bench,$(UNIT_BENCHES), \
	  if $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal --x-initial unique --x-assign unique \
	      --build-jobs $(UNIT_JOBS) -Mdir $(UNIT_BUILD)/verilator_$(bench) --top-module $(unit_top_$(bench)) -I$(UNIT_INCLUDE) \
	      $(addprefix -G,$(unit_params_$(bench))) $(unit_files_$(bench)) $(unit_cells_$(bench)) -o sim \
	      > $(UNIT_BUILD)/verilator_$(bench).build.log 2>&1; then \
	    $(foreach seed,$(UNIT_SEEDS),$(call unit_record, \
	      $(UNIT_BUILD)/verilator_$(bench)/sim +seed=$(seed) +verilator+seed+$(seed) +verilator+rand+reset+2, \
	      $(UNIT_BUILD)/verilator_$(bench).$(seed).log,verilator $(bench) $(seed),$(UNIT_BUILD)/verilator.result)) \
	  else \
	    echo "fail verilator $(bench) build" | tee -a $(UNIT_BUILD)/verilator.result; \
	  fi;)

# Without the simulator's command line from the tools include this records a failure
unit-sim:
	@mkdir -p $(UNIT_BUILD)
	@rm -f $(UNIT_BUILD)/sim.result
	@touch $(UNIT_BUILD)/sim.result
ifeq ($(strip $(call unit_sim,x,x,,)),)
	@echo "fail sim: unit_sim is not defined" | tee -a $(UNIT_BUILD)/sim.result
else
	@$(foreach bench,$(UNIT_BENCHES),$(foreach seed,$(UNIT_SEEDS),$(call unit_record, \
	  $(call unit_sim,+incdir+$(UNIT_INCLUDE) $(unit_files_$(bench)) $(unit_cells_$(bench)),$(unit_top_$(bench)),$(unit_params_$(bench)),+seed=$(seed)), \
	  $(UNIT_BUILD)/sim_$(bench).$(seed).log,sim $(bench) $(seed),$(UNIT_BUILD)/sim.result)))
endif

# Transmit path: the expander alone, and the expander, distributor, transmit FIFO and lanes together
UNIT_BENCHES += expander tx_path

unit_top_expander   = expander_tb
unit_files_expander = tests/unit/tx_reference_pkg.sv $(addprefix $(UNIT_RTL)/,lane_code_pkg.sv expander.sv) \
                      tests/unit/expander_tb.sv

unit_top_tx_path   = tx_path_tb
unit_params_tx_path = REVISION=$(UNIT_REVISION)
unit_files_tx_path = tests/unit/tx_reference_pkg.sv \
                     $(addprefix $(UNIT_RTL)/,lane_code_pkg.sv expander.sv distributor.sv tx_lane.sv tx_fifo_mem.sv) \
                     $(UNIT_GATE) $(UNIT_FIFO) $(UNIT_MACROS)/fakeregfile_64x64.v tests/unit/tx_path_tb.sv
unit_cells_tx_path = $(UNIT_CELLS)

# Transmit lanes under the transmit and core resets, with the FIFO's write side and the core's
# count register beside them
UNIT_BENCHES += tx_lane

unit_top_tx_lane   = tx_lane_tb
unit_files_tx_lane = $(addprefix $(UNIT_RTL)/,tx_lane.sv tx_fifo_mem.sv tx_underflow_sync.sv) $(UNIT_GATE) $(UNIT_FIFO) \
                     $(UNIT_MACROS)/fakeregfile_64x64.v tests/unit/tx_lane_tb.sv
unit_cells_tx_lane = $(UNIT_CELLS)

# TX_LANE_EN on the lanes across a core reset at tx_clk:core_clk ratios from 1:2 to 2:1, with
# core_clk running and stopped inside the reset (from revision 3)
UNIT_BENCHES += tx_lane_enables tx_lane_enables_stop

unit_top_tx_lane_enables    = tx_lane_tb
unit_params_tx_lane_enables = ENABLES=1
unit_files_tx_lane_enables  = $(unit_files_tx_lane)
unit_cells_tx_lane_enables  = $(UNIT_CELLS)

unit_top_tx_lane_enables_stop    = tx_lane_tb
unit_params_tx_lane_enables_stop = ENABLES=2
unit_files_tx_lane_enables_stop  = $(unit_files_tx_lane)
unit_cells_tx_lane_enables_stop  = $(UNIT_CELLS)

# Receive path: four deskew lanes and rx_check, at the planned and the built depth and at both ends
# of its range
UNIT_BENCHES += rx_check rx_check_d25 rx_check_d8 rx_check_d32

unit_top_rx_check   = rx_check_tb
unit_files_rx_check = $(addprefix $(UNIT_RTL)/,lane_code_pkg.sv deskew.sv rx_check.sv) tests/unit/rx_check_tb.sv

unit_top_rx_check_d25    = rx_check_tb
unit_params_rx_check_d25 = DESKEW_DEPTH=25
unit_files_rx_check_d25  = $(unit_files_rx_check)

unit_top_rx_check_d8    = rx_check_tb
unit_params_rx_check_d8 = DESKEW_DEPTH=8
unit_files_rx_check_d8  = $(unit_files_rx_check)

unit_top_rx_check_d32    = rx_check_tb
unit_params_rx_check_d32 = DESKEW_DEPTH=32
unit_files_rx_check_d32  = $(unit_files_rx_check)

# Control: trainer, ingress and status, each alone
UNIT_BENCHES += trainer ingress status

unit_top_trainer   = trainer_tb
unit_files_trainer = $(UNIT_RTL)/trainer.sv tests/unit/trainer_tb.sv

unit_top_ingress   = ingress_tb
unit_params_ingress = REVISION=$(UNIT_REVISION)
unit_files_ingress = $(addprefix $(UNIT_RTL)/,ingress.sv bit_sync.sv tx_underflow_sync.sv) tests/unit/ingress_tb.sv

unit_top_status   = status_tb
unit_files_status = $(UNIT_RTL)/status.sv tests/unit/status_tb.sv

# A template refused for room behind a held configuration packet and while the rings cannot
# drain, the held packet's one wait from the take, and accesses whose echo already differs from
# the toggle (from revision 3). ingress_toggle_owed times out accesses while tx_clk is stopped
# and checks that the transmit side takes the last lane enables once the echo returns, which
# revision 3 misses when two flips cancel.
UNIT_BENCHES += ingress_room_held ingress_room_stuck ingress_room_wait ingress_room_echo ingress_toggle_owed

unit_files_ingress_room = $(addprefix $(UNIT_RTL)/,ingress.sv bit_sync.sv tx_underflow_sync.sv) \
                          tests/unit/ingress_room_tb.sv

unit_top_ingress_room_held    = ingress_room_tb
unit_params_ingress_room_held = CASE=0 REVISION=$(UNIT_REVISION)
unit_files_ingress_room_held  = $(unit_files_ingress_room)

unit_top_ingress_room_stuck    = ingress_room_tb
unit_params_ingress_room_stuck = CASE=1 REVISION=$(UNIT_REVISION)
unit_files_ingress_room_stuck  = $(unit_files_ingress_room)

unit_top_ingress_room_wait    = ingress_room_tb
unit_params_ingress_room_wait = CASE=2 REVISION=$(UNIT_REVISION)
unit_files_ingress_room_wait  = $(unit_files_ingress_room)

unit_top_ingress_room_echo    = ingress_room_tb
unit_params_ingress_room_echo = CASE=3 REVISION=$(UNIT_REVISION)
unit_files_ingress_room_echo  = $(unit_files_ingress_room)

unit_top_ingress_toggle_owed    = ingress_room_tb
unit_params_ingress_toggle_owed = CASE=4 REVISION=$(UNIT_REVISION)
unit_files_ingress_toggle_owed  = $(unit_files_ingress_room)

# Restart time of the FIFO control against the specification's bound, at the elastic buffer's
# depth, with and without the overflow restart
UNIT_BENCHES += fifo_bound fifo_bound_overflow

unit_top_fifo_bound    = fifo_bound_tb
unit_params_fifo_bound = AW=3
unit_files_fifo_bound  = $(UNIT_FIFO) tests/unit/fifo_bound_tb.sv

unit_top_fifo_bound_overflow    = fifo_bound_tb
unit_params_fifo_bound_overflow = AW=3 OVERFLOW=1
unit_files_fifo_bound_overflow  = $(UNIT_FIFO) tests/unit/fifo_bound_tb.sv

# Benches for the 1.25 GHz grade's RTL changes: a deskew lane at three depths, the expander's CRC
# beat, the receive check's padding and the trainer's held feedback frame
UNIT_BENCHES += deskew_d8 deskew_d25 deskew_d32

unit_files_deskew = tests/unit/tx_reference_pkg.sv $(addprefix $(UNIT_RTL)/,lane_code_pkg.sv deskew.sv) \
                    tests/unit/deskew_tb.sv

unit_top_deskew_d8    = deskew_tb
unit_params_deskew_d8 = DESKEW_DEPTH=8 LANE=1
unit_files_deskew_d8  = $(unit_files_deskew)

unit_top_deskew_d25    = deskew_tb
unit_params_deskew_d25 = DESKEW_DEPTH=25 LANE=2
unit_files_deskew_d25  = $(unit_files_deskew)

unit_top_deskew_d32    = deskew_tb
unit_params_deskew_d32 = DESKEW_DEPTH=32 LANE=3
unit_files_deskew_d32  = $(unit_files_deskew)

UNIT_BENCHES += expander_crc

unit_top_expander_crc   = expander_crc_tb
unit_files_expander_crc = tests/unit/tx_reference_pkg.sv $(addprefix $(UNIT_RTL)/,lane_code_pkg.sv expander.sv) \
                          tests/unit/expander_crc_tb.sv

UNIT_BENCHES += rx_pad rx_pad_d8

unit_top_rx_pad   = rx_pad_tb
unit_files_rx_pad = tests/unit/tx_reference_pkg.sv $(addprefix $(UNIT_RTL)/,lane_code_pkg.sv deskew.sv rx_check.sv) \
                    tests/unit/rx_pad_tb.sv

unit_top_rx_pad_d8    = rx_pad_tb
unit_params_rx_pad_d8 = DESKEW_DEPTH=8
unit_files_rx_pad_d8  = $(unit_files_rx_pad)

UNIT_BENCHES += trainer_hold

unit_top_trainer_hold   = trainer_hold_tb
unit_files_trainer_hold = $(UNIT_RTL)/trainer.sv tests/unit/trainer_hold_tb.sv

# Grade checks: ingress counters and drain timeout, both host streams on the whole block, and
# the idle level on the transmit path
UNIT_BENCHES += ingress_count host_stream idle_level1 idle_level8

unit_top_ingress_count   = ingress_count_tb
unit_params_ingress_count = REVISION=$(UNIT_REVISION)
unit_files_ingress_count = $(addprefix $(UNIT_RTL)/,ingress.sv bit_sync.sv tx_underflow_sync.sv) \
                           tests/unit/ingress_count_tb.sv

unit_top_host_stream   = host_stream_tb
unit_files_host_stream = $(UNIT_RTL)/lane_code_pkg.sv $(filter-out $(UNIT_RTL)/lane_code_pkg.sv,$(wildcard $(UNIT_RTL)/*.sv)) \
                         $(wildcard $(UNIT_MACROS)/*.v) tests/unit/host_stream_tb.sv
unit_cells_host_stream = $(UNIT_CELLS)

# IDLE_LEVEL on the transmit path, checked against the rule from revision 3, where 0 to 7 act as
# 8 to 15. On release 1.5's RTL (revision 1) the entries for 0 to 7 are listed misses.
unit_files_idle_level = tests/unit/tx_reference_pkg.sv \
                        $(addprefix $(UNIT_RTL)/,lane_code_pkg.sv distributor.sv tx_lane.sv tx_fifo_mem.sv) \
                        $(UNIT_GATE) $(UNIT_FIFO) $(UNIT_MACROS)/fakeregfile_64x64.v tests/unit/idle_level_tb.sv

define idle_level_entry
unit_top_$(1)    = idle_level_tb
unit_params_$(1) = $(2)
unit_files_$(1)  = $$(unit_files_idle_level)
unit_cells_$(1)  = $$(UNIT_CELLS)
endef

# idle_level1 and idle_level8 are named with the grade checks above
UNIT_BENCHES += idle_level0 idle_level2 idle_level3 idle_level4 idle_level5 idle_level6 idle_level7 idle_level9_63

$(foreach level,0 1 2 3 4 5 6 7 8,$(eval $(call idle_level_entry,idle_level$(level),LEVEL=$(level))))
$(eval $(call idle_level_entry,idle_level9_63,LEVEL=9 LAST=63))

# A frame beat written into the 64th slot behind a stopped tx_clk overwrites the beat still due, on
# every revision. The system holds tx_rst_n low while tx_clk is stopped, and this entry stays in as a
# listed miss.
UNIT_BENCHES += tx_stop_full

$(eval $(call idle_level_entry,tx_stop_full,LEVEL=16 STOP_FULL=1))
