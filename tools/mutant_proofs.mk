# Mutant proofs

# Each case proves with tools/prove_mutant.sh that one mutant patch of
# tests/cases/mutants leaves the ports of its top module unchanged. Every case first
# requires the proof to fail on bad inputs. make mutant-proofs runs the cases
# that are proved, and a case that ends without a verdict fails.

MUTANT_WORK = $(realpath $(BUILD))/mutant_proofs
MUTANT_THREADS := 4
MUTANT_CELL_LIBS = $(synth_cell_libs)
MUTANT_PROVE = tools/prove_mutant.sh --threads $(MUTANT_THREADS) $(addprefix --lib ,$(MUTANT_CELL_LIBS))

# The drain's spare word loaded in a cycle that pops the output (top #90,
# #91 in draws before the four-cycle heap banks)
MUTANT_drain_91 = --top ivfs_drain \
	--rtl rtl/common/ivfs_pkg.sv --rtl rtl/common/ivfs_clock_gate.sv \
	--rtl rtl/group/ivfs_gated_fifo.sv --rtl rtl/group/ivfs_drain.sv

# Lane 2 reads its tables for slots without a code (top #91, group #104; top
# #93 before the four-cycle heap banks), on
# lane 2 with the lane control, its filter and its eight survivor queues. The
# table arrays are boxes behind the macro's read register. No verdict within
# 600 s each way yet.
MUTANT_LANE_TO_QUEUES = --top lane_to_queues \
	--rtl rtl/common/ivfs_pkg.sv --rtl rtl/common/ivfs_clock_gate.sv \
	--rtl rtl/group/ivfs_lane_control.sv --rtl rtl/group/ivfs_lane.sv --rtl rtl/group/ivfs_table_ram.sv \
	--rtl rtl/group/ivfs_filter.sv --rtl rtl/group/ivfs_gated_fifo.sv \
	--source tests/cases/mutants/lane_to_queues.sv --reset reset_n=0 --reset-cycles 2 --wall 600
MUTANT_lane_93 = $(MUTANT_LANE_TO_QUEUES)
MUTANT_lane_control_104 = $(MUTANT_LANE_TO_QUEUES)

# The heap bank's idle without its queue, candidate and engine terms (group
# #22), on the heap bank with the macro as a box. Not equivalent in 37 s and
# 31 s: idle rises while a queue holds a key, so the partition's scan_done
# rises early after a batch whose last survivors go to this bank.
MUTANT_heap_bank_22 = --top ivfs_heap_bank \
	--rtl rtl/common/ivfs_pkg.sv --rtl rtl/common/ivfs_clock_gate.sv \
	--rtl rtl/group/ivfs_gated_fifo.sv --rtl rtl/group/ivfs_heap_ram.sv --rtl rtl/group/ivfs_heap_bank.sv \
	--lib $(call synth_macro_libs,fakeram7_128x64) --reset reset_n=0 --reset-cycles 2 --wall 900

# A heap count that reset leaves, query 0 (top #106), on the heap bank with the
# four lane filters that read heap_full, scores as sums of eight table bytes
# and the macro as registers. No verdict within 900 s each way (the search
# stopped at 692 s and 696 s), and no failing run was found. With the macro as
# a box the proof fails at fifo_high in frame 1029, since a box can read back a
# real key for a node that was written with the empty key.
MUTANT_heap_bank_106 = --top filters_to_bank \
	--rtl rtl/common/ivfs_pkg.sv --rtl rtl/common/ivfs_clock_gate.sv \
	--rtl rtl/group/ivfs_gated_fifo.sv --rtl rtl/group/ivfs_heap_ram.sv --rtl rtl/group/ivfs_heap_bank.sv \
	--rtl rtl/group/ivfs_filter.sv --source tests/cases/mutants/filters_to_bank.sv \
	--reset reset_n=0 --reset-cycles 2 --wall 900

MUTANT_PROVED := drain_91
MUTANT_CASES := drain_91 lane_93 lane_control_104 heap_bank_22 heap_bank_106

.PHONY: mutant-proofs mutant-proof-bad-input $(addprefix mutant-proof-,$(MUTANT_CASES))
mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROVED))

mutant-proof-bad-input:
	@test -n "$(realpath $(BUILD))" || { echo "mutant proofs: $(BUILD) is missing"; exit 1; }
	tests/checks/mutant_proof_bad_input.sh $(MUTANT_WORK)/bad_input $(MUTANT_PROVE) $(MUTANT_drain_91)

$(addprefix mutant-proof-,$(MUTANT_CASES)): mutant-proof-%: mutant-proof-bad-input
	$(MUTANT_PROVE) --name $* --patch tests/cases/mutants/$*.patch --work $(MUTANT_WORK)/$* $(MUTANT_$*)
