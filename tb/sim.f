// ============================================================================
// sim.f : simulator arguments for the top-level testbench
// ============================================================================

// Build from the repository root with
//   verilator -f tb/sim.f rtl/*.sv tb/dcmp_tb.sv
// and run build/bench/obj/Vdcmp_tb +test=NAME [+seed=N] +period_ns=1.111
// from the root too. The two SRAM models are copies of the kit's
// fakeram_256x128.v and fakeram_256x64.v with the write corrected to
// "mem[addr_in] <= wd_in;", because the kit's models OR the new word into
// the old one. They are made at build time and never committed.

--binary
--timing
-Wno-fatal
--top-module dcmp_tb
-Mdir build/bench/obj
tb/models/ICGx1_ASAP7_75t_L.v
tb/models/INVx1_ASAP7_75t_L.v
tb/models/AO22x1_ASAP7_75t_L.v
build/bench/fakeram_256x128.v
build/bench/fakeram_256x64.v
