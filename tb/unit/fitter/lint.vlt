// ----------------------------------------------------------------------------
// lint.vlt  Lint waivers for the fitter unit build
// ----------------------------------------------------------------------------

`verilator_config

// The package is linted with the whole design
lint_off -rule UNUSEDPARAM -file "*rtl/mmtp_pkg.sv"

// Flip-flops without a reset start from the value of their declaration
lint_off -rule PROCASSINIT -file "*rtl/*"
