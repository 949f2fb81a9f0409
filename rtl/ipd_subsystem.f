rtl/pkg/ipd_pkg.sv
rtl/lib/sync_bits.sv
rtl/lib/hold_crossing.sv
rtl/lib/ipd_sram_sdp.sv
rtl/lib/ipd_clock_gate.sv
rtl/digest/timebase.sv
rtl/digest/timebase_sample.sv
rtl/digest/pps_capture.sv
rtl/digest/rule_match.sv
rtl/digest/digest_core.sv
rtl/digest/record_builder.sv
rtl/digest/tap_counters.sv
rtl/digest/record_merge.sv
rtl/engine/engine_parser.sv
rtl/engine/engine_gather.sv
rtl/engine/digest_engine.sv
rtl/host/rule_table.sv
rtl/host/registers.sv
rtl/host/ipd_subsystem.sv
