# ============================================================================
# config.mk
# Sources, macros and views of the top level
# ============================================================================

# The bank's sources are read so that its ports are known. It is built as
# a black box and laid out from its abstract.
stonefish_btb_TOP         := stonefish_btb
stonefish_btb_FILES       ?= $(btb_bank_FILES) $(wildcard rtl/top/*.sv)
stonefish_btb_BLACKBOXES  := btb_bank
stonefish_btb_MACROS      :=
stonefish_btb_PARTITIONS  := btb_bank

# Units of at least this many gates keep their instance name on every cell,
# so that the spine bands of the floorplan find them.
stonefish_btb_UNIT_SIZE   := 300
