// ----------------------------------------------------------------------------
// lint.vlt  Lint waivers of the whole-design lint
// ----------------------------------------------------------------------------
`verilator_config

// Primitive models start their state in initial blocks
lint_off -rule PROCASSINIT -file "*sim/ecp5/*"

// Package constants not used by every unit
lint_off -rule UNUSEDPARAM -file "*rtl/mmtp_pkg.sv"

// The IOLOGIC reset pin is asynchronous in the primitive, while the fabric
// takes the same sclk-synchronous reset synchronously.
lint_off -rule SYNCASYNCNET -file "*rtl/mmtp_plane_rx.sv" -lines 20

// Flip-flops without a reset start from the value of their declaration
lint_off -rule PROCASSINIT -file "*rtl/*"
