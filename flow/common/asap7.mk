# ASAP7 settings for every level, included by each level's ORFS config.mk

# Kit and threshold flavours
# PLATFORM: the ORFS platform
export PLATFORM = asap7
# ASAP7_USE_VT: flavours that mapping and repair may use; the first gives the flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

# Corners
# CORNER: the corner that synthesis maps at
export CORNER = WC
# CORNERS: the corners that placement, the tree and repair time together
export CORNERS = slow fast
# SLOW_LIB_FILES: Liberty of the slow corner (SS, 0.63 V, 100 C), every flavour
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
# FAST_LIB_FILES: Liberty of the fast corner (FF, 0.77 V, 25 C), every flavour
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Synthesis
# SYNTH_HDL_FRONTEND: slang reads the SystemVerilog packages and imports
export SYNTH_HDL_FRONTEND = slang
# ADDER_MAP_FILE: empty, so that adders are mapped for delay by ABC and not to the full-adder cells
export ADDER_MAP_FILE =
# SYNTH_ARGS: -noabc leaves all mapping to the flow's ABC delay script
export SYNTH_ARGS = -noabc

# Repair
# SKIP_CTS_REPAIR_TIMING: 1, so that repair after the tree runs in POST_CTS_TCL once the port budgets follow the tree
export SKIP_CTS_REPAIR_TIMING = 1
