# ============================================================================
# full_flag.sby : proof of the STATUS FULL flag
# ============================================================================

[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 4
cover: mode cover
cover: depth 10

# The block holds 32-bit sums (RECORDS, DISCARDS, COUNT), which the installed
# Yices can get wrong, so the solver is z3.
[engines]
smtbmc z3

# Clock gates are read open, since one clock drives every register here.
# The load terms that stay on the gated flops make that exact.
[script]
prove: read_slang tcu_clock_gate.sv tcu_regs.sv tcu_regs_full_check.sv --top tcu_regs
cover: read_slang -D START_IN_RESET tcu_clock_gate.sv tcu_regs.sv tcu_regs_full_check.sv --top tcu_regs
prep -top tcu_regs

# Paths are taken from the repository root. FULL_FLAG_RTL names the register
# block under proof, so that the same tasks also run on a faulty copy.
[files]
tcu_clock_gate.sv      tests/formal/models/tcu_clock_gate.sv
tcu_regs.sv            ${FULL_FLAG_RTL}
tcu_regs_full_check.sv eco/rev2/formal/tcu_regs_full_check.sv
