include = "signoff/txpwm.limits.toml"
design = "design.json"
# The top holds four routed tiles and 16 SRAMs, so its layout checks take several times a tile's
patience = 4

# Release 2.0's power target at the workload, set before its first sign-off run and never loosened: release 1.1
# took 105.8 mW (run P20)
[[goal]]
figure = "power_mw"
max = 100.0

# Release 3.0's targets (specification, Clocks), set before its first 150 MHz run and never loosened. The locked
# limits give 7.407 ns as the longest clk period; this speed grade closes at 6.666 ns (150.0 MHz).
[[goal]]
figure = "period_ns"
max = 6.666

# Throughput at 150 MHz: 8 channel-intervals a cycle, 1.20 G per second
[[goal]]
figure = "channel_intervals_per_ns_150"
value = "bench_intervals_per_cycle / period_ns"
min = 1.20

# Energy per channel-interval at the workload, with the workload's activity recorded at 6.666 ns: at most release
# 2.0's 83.92 pJ (90.635 mW x 7.407 ns / 8, run P26)
[[goal]]
figure = "energy_pj_per_interval"
value = "power_mw * period_ns / bench_intervals_per_cycle"
max = 83.92

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# The routed tile, with views written from its final database one corner a session. Its own whole run
# stands in build/signoff/txpwm_tile.
[[macro]]
name = "txpwm_tile"
lef = "build/txpwm_tile/abstract/txpwm_tile.lef"
gds = "build/txpwm_tile/6_final.gds"
lib = { slow = "build/txpwm_tile/abstract/txpwm_tile_slow.lib", typical = "build/txpwm_tile/abstract/txpwm_tile_typ.lib", fast = "build/txpwm_tile/abstract/txpwm_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/txpwm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txpwm_shift.sdc"]

[[crossing]]
scheme = "other"
from = ["rst_n", "preset_n"]
modes = ["shift"]
reason = "In scan mode both reset ports bypass their synchronizers and reach the flops directly, and the tester holds them inactive through the shift."

[[crossing]]
scheme = "reset"
from = ["rst_n", "preset_n"]
modes = ["func"]
reason = "Asynchronous resets: rst_n is released through u_core_reset and u_core_sync_reset, preset_n through u_apb_reset, each two flops; u_core_sync_reset then fans out through four register copies."

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_q"]
to = ["u_bridge.u_request_sync.meta"]
reason = "APB request level into the core domain, four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.ack_q", "u_bridge.core_ready_q"]
to = ["u_bridge.u_ack_sync.meta", "u_bridge.u_ready_sync.meta"]
reason = "Core acknowledge and core ready levels into the APB domain"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.address_q", "u_bridge.wdata_q", "u_bridge.write_q"]
reason = "Held APB request, loaded only while the acknowledge is seen idle and taken into the core when the synchronized request starts an access"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.rdata_hold_q", "u_bridge.error_hold_q"]
reason = "Held core response, stable from the acknowledge until the next request and taken into PRDATA and PSLVERR when the synchronized acknowledge is seen"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped after the floorplan and stitched by location after global placement; scan_en reaches only their scan enables."

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "Accesses are whole words, and no register is wider than 16 bits."

[[allow]]
what = "constant_output"
names = ["apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "No register is wider than 16 bits, so the upper read-data bits are 0."

# Configuration registers behind their clock gates: core resets, writes in the strobe-accept cycle and writes while busy
[[extra_bench]]
top = "txpwm_gating_tb"
files = ["tb/gating/txpwm_gating_tb.sv"]
plusargs = ["+test=reset +case=rand0 +seed=21", "+test=reset +case=rand3 +seed=24 +period_ns=12", "+test=accept +case=rand2 +seed=22", "+test=busy +case=rand1 +seed=23"]

# Faults in the transmit channel mask logic, which the bench must catch (tb/faults)
[[fault]]
patch = "tb/faults/first_masked_by_wrong_slot.patch"
fails = "bench"

[[fault]]
patch = "tb/faults/mask1_by_mask0_address.patch"
fails = "bench"

[[fault]]
patch = "tb/faults/mask_bit_off_by_one.patch"
fails = "bench"

[[fault]]
patch = "tb/faults/mask_polarity.patch"
fails = "bench"

[[fault]]
patch = "tb/faults/mask_read_wrong_half.patch"
fails = "bench"

[[fault]]
patch = "tb/faults/mask_refusal_lost.patch"
fails = "bench"

[[fault]]
patch = "tb/faults/mask_reset_lost.patch"
fails = "bench"

[[fault]]
patch = "tb/faults/mask_write_while_busy.patch"
fails = "bench"

[[fault]]
patch = "tb/faults/masked_slot_done.patch"
fails = "bench"

[[fault]]
patch = "tb/faults/valid_masked_by_wrong_slot.patch"
fails = "bench"

# Faults in the clock gates of the configuration registers. A DELAY loaded one edge late shows at no port, because
# the first count of a firing issues no interval, so the register file's own load check (tb/gating) must catch it.
[[fault]]
patch = "tb/faults/delay_gate_reset_lost.patch"
fails = "bench"

[[fault]]
name = "delay_gate_late"
patch = "tb/faults/delay_gate_late.patch"
command = "make --no-print-directory regfile-check"
says = "write is answered"

[files]
synth = "build/txpwm/1_synth.v"
odb = "build/txpwm/6_final.odb"
gds = "build/txpwm/6_final.gds"
