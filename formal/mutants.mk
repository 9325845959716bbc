# Equivalence proofs of surviving mutants

MUTANT_DIR   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MUTANT_BUILD ?= build/formal
YOSYS        ?= yosys
SBY          ?= sby
PROVE_MUTANT  = YOSYS=$(YOSYS) SBY=$(SBY) bash $(MUTANT_DIR)/prove_mutant.sh

.PHONY: formal-mutants formal-mutants-bad
.PHONY: formal-packetizer formal-packetizer-bad formal-sram-stripe formal-sram-stripe-bad

# Each proof patches a copy of one module, builds the miter of the original and
# the copy, and proves that every output is equal in every cycle from a start of
# zeros. Its bad twin must end in a counterexample on an observable mutant.
formal-mutants: formal-packetizer formal-sram-stripe
formal-mutants-bad: formal-packetizer-bad formal-sram-stripe-bad

# Packetizer frame end
PACKETIZER_FILES  := rtl/mtgp_packetizer.sv rtl/mtgp_axis_skid.sv
PACKETIZER_MUTANT ?= frame_end_stuck

formal-packetizer:
	@$(PROVE_MUTANT) $@ equal $(MUTANT_DIR)/packetizer_frame_end/$(PACKETIZER_MUTANT).patch $(MUTANT_BUILD) $(PACKETIZER_FILES)

formal-packetizer-bad:
	@$(PROVE_MUTANT) $@ differ $(MUTANT_DIR)/packetizer_frame_end/frame_end_set.patch $(MUTANT_BUILD) $(PACKETIZER_FILES)

# Tile buffer wrapper BIST stripes, with the macro cut out
SRAM_STRIPE_FILES   = rtl/mtgp_sram_256x64.sv $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
SRAM_STRIPE_MUTANT ?= low_stripe_from_zero

formal-sram-stripe:
	@$(PROVE_MUTANT) $@ equal $(MUTANT_DIR)/sram_stripe/$(SRAM_STRIPE_MUTANT).patch $(MUTANT_BUILD) $(SRAM_STRIPE_FILES)

formal-sram-stripe-bad:
	@$(PROVE_MUTANT) $@ differ $(MUTANT_DIR)/sram_stripe/low_stripe_from_three.patch $(MUTANT_BUILD) $(SRAM_STRIPE_FILES)
