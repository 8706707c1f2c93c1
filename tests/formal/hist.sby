[tasks]
mutant_101
mutant_108
control
strict_108

[options]
mode prove
~strict_108: depth 2
strict_108: depth 4

[engines]
smtbmc z3

[script]
mutant_101: read_slang -G MUTATED_LANE=0 --top hist_miter regfile_abstract.sv qsmp_hist_bank.sv qsmp_hist.sv qsmp_hist_101.sv qsmp_entropy.sv hist_miter.sv
mutant_108: read_slang -G MUTATED_LANE=1 --top hist_miter regfile_abstract.sv qsmp_hist_bank.sv qsmp_hist.sv qsmp_hist_108.sv qsmp_entropy.sv hist_miter.sv
control: read_slang -G MUTATED_LANE=0 --top hist_miter regfile_abstract.sv qsmp_hist_bank.sv qsmp_hist.sv qsmp_hist_control.sv qsmp_entropy.sv hist_miter.sv
strict_108: read_slang -G MUTATED_LANE=1 -G STRICT=1 --top hist_miter regfile_abstract.sv qsmp_hist_bank.sv qsmp_hist.sv qsmp_hist_108.sv qsmp_entropy.sv hist_miter.sv

# The port model leaves its read value undriven for the harness, and the
# case statements of the estimator become ROMs, which the SMT encoding would
# otherwise treat as free arrays in the induction step.
setundef -anyseq w:*.read_value %ci1 t:$buf %i
setundef -zero
prep -top hist_miter
memory_map -rom-only

[files]
src/regfile_abstract.sv
src/qsmp_hist_bank.sv
src/qsmp_hist.sv
src/qsmp_hist_101.sv
src/qsmp_hist_108.sv
src/qsmp_hist_control.sv
src/qsmp_entropy.sv
src/hist_miter.sv
