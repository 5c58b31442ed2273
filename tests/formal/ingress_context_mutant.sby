# Mutant 99 of the eight-stream draw: the parser's context_valid without reset, in the parser and
# rate table with their reset synchronizer.
# proof: equal outputs for every order of clock edges, resets and test_mode.
# bad: context_has_rate also without reset, which a reset ended by test_mode shows at the rate table.
# Run from the repository root, which the file paths below are relative to.
[tasks]
proof
bad

[options]
multiclock on
proof: mode prove
bad: mode bmc
bad: depth 12
bad: expect fail

[engines]
proof: abc scorr; pdr
bad: abc bmc3

[script]
read_slang frozen/ingoda_tae_pkg.sv frozen/reset_synchronizer.sv frozen/ingress_parser.sv frozen/rate_table.sv ingress_context_reset.sv --top ingress_context_reset
proc
flatten
rename ingress_context_reset frozen
design -stash frozen

read_slang frozen/ingoda_tae_pkg.sv frozen/reset_synchronizer.sv mutant/ingress_parser.sv frozen/rate_table.sv ingress_context_reset.sv --top ingress_context_reset
proc
flatten
rename ingress_context_reset mutant
design -stash mutant

read_verilog -formal -sv ingress_context_miter.sv
design -copy-from frozen -as frozen frozen
design -copy-from mutant -as mutant mutant
hierarchy -top ingress_context_miter
proc
flatten

# Every register starts at zero but the mutant's context flags, which start free. The start
# matters only for registers without reset (the payload delay line and the mutant's flags), and
# a shared zero start lets the register correspondence pair the copies.
zinit -all c:* w:u_mutant.u_ingress_parser.context_valid w:u_mutant.u_ingress_parser.context_has_rate %u %ci1 %d

[files]
frozen/ingoda_tae_pkg.sv rtl/s8/ingoda_tae_pkg.sv
frozen/reset_synchronizer.sv rtl/reset_synchronizer.sv
frozen/ingress_parser.sv rtl/ingress_parser.sv
frozen/rate_table.sv rtl/rate_table.sv
proof: mutant/ingress_parser.sv build/mutant_proofs/99/rtl/ingress_parser.sv
bad: mutant/ingress_parser.sv build/mutant_proofs/99/bad/ingress_parser.sv
ingress_context_reset.sv tests/formal/ingress_context_reset.sv
ingress_context_miter.sv tests/formal/ingress_context_miter.sv
