# Ascella-LL block sign-off
include = "signoff/ascella_ll.limits.toml"
design = "design.json"

# Flow results; a run from another work folder sets -D work=build/NAME
# The ECO stage times the routed database before the ECO with -D database=5_2_route_drt.
[vars]
work = "build/flow"
database = "6_final"

[files]
synth = "$work/results/asap7/ascella_ll/base/1_2_yosys.v"
odb = "$work/results/asap7/ascella_ll/base/$database.odb"
gds = "$work/results/asap7/ascella_ll/base/6_final.gds"

# Memories
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port drivers and loads of the specification
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx*.u_elastic_buffer.write_*[3]", "u_lane_rx*.u_elastic_buffer.read_*[3]", "u_lane_rx*.u_elastic_buffer.write_gray", "u_lane_rx*.u_elastic_buffer.read_gray"]
to = ["u_lane_rx*.u_elastic_buffer.u_write_gray_sync.stage1", "u_lane_rx*.u_elastic_buffer.u_read_gray_sync.stage1"]
reason = "Gray write and read pointers of each elastic buffer, two-stage synchronizer. Synthesis may merge bit 3 of a Gray pointer with the equal top bit of its binary pointer, lane by lane, so bit 3 is named by a pattern that matches either register."

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx*.locked"]
to = ["u_lane_rx*.u_locked_sync.stage1"]
reason = "lane marker-lock status into core_clk, two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_slave.core_request", "u_ahb_regs.u_core.acknowledge"]
to = ["u_ahb_regs.u_core.u_request_sync.stage1", "u_ahb_regs.u_slave.u_acknowledge_sync.stage1"]
reason = "four-phase register handshake between hclk and core_clk, request and acknowledge each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2"]
to = ["u_ahb_regs.u_slave.u_core_reset_status_sync.stage1"]
reason = "core reset status into hclk, two-stage synchronizer, so that a core register access during a core reset ends with an ERROR response"

[[crossing]]
scheme = "qualified"
from = ["u_lane_rx*.u_elastic_buffer.entry_data", "u_lane_rx*.u_elastic_buffer.entry_type"]
reason = "elastic-buffer words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_slave.core_index", "u_ahb_regs.u_slave.core_write", "u_ahb_regs.u_slave.core_write_data", "u_ahb_regs.u_core.read_data"]
reason = "register address, write data and read data, held stable during the handshake and taken on the synchronized request or acknowledge. The read data has no reset, so a core reset cannot change it before the hclk side takes it."

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_locked"]
modes = ["func"]
reason = "asynchronous core reset and PHY locks, asserted at once and released through a two-stage reset synchronizer in each domain"

# Ports that the specification leaves unread or constant
[[allow]]
what = "unread_input"
names = ["haddr[8]", "haddr[9]", "haddr[10]", "haddr[11]", "haddr[12]", "haddr[13]", "haddr[14]", "haddr[15]", "haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]"]
reason = "haddr[31:8] are not decoded, so the register map repeats every 256 bytes (interface, Registers)"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "a transfer is taken on htrans[1], so SEQ and NONSEQ are handled alike (interface, Registers)"

[[allow]]
what = "unread_input"
names = ["req_sideband[0]", "req_sideband[1]", "req_sideband[6]", "req_sideband[7]", "req_sideband[8]", "req_sideband[9]", "req_sideband[10]", "req_sideband[11]", "req_sideband[12]", "req_sideband[13]", "req_sideband[14]", "req_sideband[15]", "req_sideband[16]", "req_sideband[17]", "req_sideband[18]", "req_sideband[19]", "req_sideband[20]", "req_sideband[21]", "req_sideband[22]", "req_sideband[23]"]
reason = "packet boundaries come from the header's payload length, so the start and end bits and the zero bits [23:6] are not read (interface, Request port)"

[[allow]]
what = "constant_output"
names = ["rsp_sideband[6]", "rsp_sideband[7]", "rsp_sideband[8]", "rsp_sideband[9]", "rsp_sideband[10]", "rsp_sideband[11]", "rsp_sideband[12]", "rsp_sideband[13]", "rsp_sideband[14]", "rsp_sideband[15]", "rsp_sideband[16]", "rsp_sideband[17]", "rsp_sideband[18]", "rsp_sideband[19]", "rsp_sideband[20]", "rsp_sideband[21]", "rsp_sideband[22]", "rsp_sideband[23]"]
reason = "rsp_sideband[23:6] are zero in the sideband layout (interface, Request port and Response port)"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched after global placement; the RTL leaves scan_in unread and ties scan_out low"

# Scan ports in shift, from the mean clock arrival of each chain's domain
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# hresetn is released on hclk as AHB-Lite defines it, so it has the bus inputs' budget.
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 1.10]

# Bench checks on planted faults
[[fault]]
patch = "tests/cases/bench_shift_lane_clock.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bench_ack_refresh_early.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bench_init_bad_flit.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bench_ack_only_refresh.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bench_nak_late_after_stall.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bench_nak_hold_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bench_ack_refresh_two_early.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bench_ack_refresh_one_early.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bench_ack_refresh_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bench_core_clock_func_in_test.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bench_nak_replay_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bench_core_clock_scan_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bench_framing_doubt_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bench_replay_cut_stale.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bench_deadline_half_range.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bench_read_data_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bench_intake_shared.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bench_reissue_register_held.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bench_cut_keeps_framing.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bench_nak_doubt_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bench_head_waited_yields.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bench_late_mark_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bench_ack_past_written.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bench_packet_image_certain.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bench_clear_cut_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bench_failed_check_certain.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bench_held_rejected.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bench_pause_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bench_held_other_vc.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bench_pass_lags.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bench_ready_both_heads.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bench_reissue_port_held.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bench_cut_tag_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bench_rewrite_slot_lost.patch"
fails = "bench"
