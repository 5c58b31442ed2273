# Mutant 15 of the eight-stream draw: the second stage of the request synchronizer without reset.
# proof: equal outputs in functional mode, for every order of clock edges and resets.
# bypass: test_mode free, where a reset can end with no clk_destination edge.
# Run from the repository root, which the file paths below are relative to.
[tasks]
proof
bypass

[options]
multiclock on
proof: mode prove
bypass: mode bmc
bypass: depth 24
bypass: expect fail

[engines]
proof: abc pdr
bypass: smtbmc yices

[script]
read_slang frozen/ingoda_tae_pkg.sv frozen/bit_synchronizer.sv frozen/reset_synchronizer.sv frozen/message_crossing.sv message_crossing_reset.sv --top message_crossing_reset
proc
flatten
rename message_crossing_reset frozen
design -stash frozen

read_slang frozen/ingoda_tae_pkg.sv frozen/bit_synchronizer.sv frozen/reset_synchronizer.sv mutant/message_crossing.sv message_crossing_reset.sv --top message_crossing_reset
proc
flatten
rename message_crossing_reset mutant
design -stash mutant

proof: read_verilog -formal -sv message_crossing_miter.sv
bypass: read_verilog -formal -sv -DFREE_TEST_MODE message_crossing_miter.sv
design -copy-from frozen -as frozen frozen
design -copy-from mutant -as mutant mutant
hierarchy -top message_crossing_miter
proc
flatten

[files]
frozen/ingoda_tae_pkg.sv rtl/s8/ingoda_tae_pkg.sv
frozen/bit_synchronizer.sv rtl/bit_synchronizer.sv
frozen/reset_synchronizer.sv rtl/reset_synchronizer.sv
frozen/message_crossing.sv rtl/message_crossing.sv
mutant/message_crossing.sv build/mutant_proofs/15/rtl/message_crossing.sv
message_crossing_reset.sv tests/formal/message_crossing_reset.sv
message_crossing_miter.sv tests/formal/message_crossing_miter.sv
