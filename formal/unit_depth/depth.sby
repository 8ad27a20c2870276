[tasks]
bound
below

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_verilog -sv -lib icg_stub.v
read_slang --top harness --single-unit --ignore-timing --ignore-assertions igr_pkg.sv igr_clock_gate.sv igr_track.sv igr_realign.sv harness.sv
read_verilog -formal wrap.v
bound: chparam -set LIMIT 1 wrap
below: chparam -set LIMIT 0 wrap
prep -top wrap

[files]
harness.sv
wrap.v
icg_stub.v
../../rtl/igr_pkg.sv
../../rtl/igr_clock_gate.sv
../../rtl/igr_track.sv
../../rtl/igr_realign.sv
