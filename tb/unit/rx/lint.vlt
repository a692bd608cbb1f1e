// ----------------------------------------------------------------------------
// lint.vlt  Lint waivers for the receiver unit build
// ----------------------------------------------------------------------------

`verilator_config

// The shared package is linted with the whole design
lint_off -rule UNUSEDPARAM -file "*rtl/mmtp_pkg.sv"

// The IDDRX2F reset is asynchronous in the device and the side reset
// drives it together with the fabric registers
lint_off -rule SYNCASYNCNET -file "*rtl/mmtp_plane_rx.sv"

// The primitive models are linted with their own testbenches
lint_off -file "*sim/ecp5/*"

// Flip-flops without a reset start from the value of their declaration
lint_off -rule PROCASSINIT -file "*rtl/*"
