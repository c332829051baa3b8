# ============================================================================
# config.mk
# Sources, macros and views of the bank partition
# ============================================================================

btb_bank_TOP         := btb_bank
btb_bank_FILES       ?= $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(wildcard rtl/common/*.sv)) \
                        $(wildcard rtl/bank/*.sv)
btb_bank_BLACKBOXES  :=
btb_bank_MACROS      := fakeram_256x128 fakeram7_64x256
btb_bank_PARTITIONS  :=
btb_bank_UNIT_SIZE   := 0
