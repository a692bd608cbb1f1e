// ----------------------------------------------------------------------------
// lint.vlt  Lint waivers for the Ethernet unit build
// ----------------------------------------------------------------------------

`verilator_config

// The shared packages are linted with the whole design
lint_off -rule UNUSEDPARAM -file "*rtl/mmtp_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/mmtp_eth_pkg.sv"

// The primitive models are linted with their own testbenches
lint_off -file "*sim/ecp5/*"

// Flip-flops without a reset start from the value of their declaration
lint_off -rule PROCASSINIT -file "*rtl/*"
