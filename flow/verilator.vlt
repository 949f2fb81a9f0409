`verilator_config

// SIMULATION MODELS
// The ECP5 models are behavioural, with delays, real arithmetic and pins that
// the device has but the model does not use.
lint_off -file "*sim/ecp5/*"

// PARAMETERS
// Every unit takes only the package constants it needs, and per-tap units keep
// their TAP parameter whether or not they use it.
lint_off -rule UNUSEDPARAM

// TOP LEVEL
// Unused outputs of the vendor cells are left open.
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/ipd_clocks.sv"
// The power-on reset flops take their value from the device configuration.
lint_off -rule PROCASSINIT -file "*rtl/top/power_on_reset.sv"
