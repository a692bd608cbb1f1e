// ----------------------------------------------------------------------------
// lint.vlt  Lint waivers for the monitor unit build
// ----------------------------------------------------------------------------

`verilator_config

// The package is linted with the whole design
lint_off -rule UNUSEDPARAM -file "*rtl/mmtp_pkg.sv"

// The block model keeps its declaration initializers
lint_off -rule PROCASSINIT -file "*sim/ecp5/DP16KD.v"

// The testbench compares every width as a 64-bit count
lint_off -rule WIDTHEXPAND -file "*tb/unit/monitor/tb_monitor.sv"

// Flip-flops without a reset start from the value of their declaration
lint_off -rule PROCASSINIT -file "*rtl/*"
