# ---------------------------------------------------------------
# synth_keep.tcl  Registers kept apart through synthesis
# ---------------------------------------------------------------

# Registers with equal inputs (the three encoder lanes' read flags, for
# example) would be merged into one, and the register-by-register proof
# against the RTL then loses their partners. Each register is kept.
yosys proc
setattr -set keep 1 {t:$*dff*} {t:$*ff*}
