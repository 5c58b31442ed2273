include = "signoff/ingoda_tae_s8_gated.limits.toml"
design = "design_s8.json"

# The eight-stream block with clock gating: the derivative's RTL, its registers of each shared
# enable behind one inferred clock gate, laid out on the derivative's frozen outline (build/s8_gated).
[files]
synth = "build/s8_gated/synth/ingoda_tae.v"
def = "build/s8_gated/final/ingoda_tae.def"
gds = "build/s8_gated/final/ingoda_tae.gds"

[[mode]]
name = "func"
sdc = ["constraints/ingoda_tae_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ingoda_tae_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ingoda_tae_capture.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# crossings: outside pins and synchronized flags
[[crossing]]
scheme = "synchroniser"
from = ["pps"]
to = ["u_local_time.pps_sync.first_stage"]
reason = "PPS is an outside pin, asynchronous to clk_ref"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_snapshot.acknowledge_toggle", "u_pkt_snapshot.acknowledge_toggle", "u_ref_snapshot.acknowledge_toggle", "u_register_ring.snapshot_request"]
reason = "snapshot request and acknowledge toggles, one bit each way"

[[crossing]]
scheme = "synchroniser"
from = ["u_epoch_scheduler.core_ready", "u_register_ring.gen_bank[*].bank_enable"]
reason = "ready and enable flags, one bit a stream, level signals"

[[crossing]]
scheme = "synchroniser"
from = ["u_epoch_scheduler.read_index_gray"]
reason = "read index in Gray code, one bit changes a step"

[[crossing]]
scheme = "synchroniser"
from = ["u_local_time.tick_toggle", "u_local_time.time_applied", "u_register_ring.time_arm", "u_message_crossing.acknowledge", "u_message_crossing.request"]
reason = "handshake toggles and levels of the tick, the time set and the packet-to-core messages"

# crossings: data held under a synchronized request
[[crossing]]
scheme = "qualified"
from = ["u_message_crossing.held_data"]
to = ["u_message_crossing.destination_data"]
reason = "message held in the source until acknowledged, taken when the synchronized request changes"

[[crossing]]
scheme = "qualified"
from = ["u_local_time.seconds", "u_local_time.ticks", "u_local_time.time_valid", "u_local_time.step_count", "u_local_time.ref_alive"]
to = ["u_time_crossing.now_seconds", "u_time_crossing.now_ticks", "u_time_crossing.now_valid", "u_time_crossing.step_previous", "u_time_crossing.time_step", "u_time_crossing.captured_once"]
reason = "local time held for 100 ns, taken when the synchronized tick toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_register_ring.time_set_seconds"]
to = ["u_local_time.seconds"]
reason = "time set seconds are refused while the arm is high, so they are held while the synchronized arm level is high, and a ring reset clears them 320 ns or more after the arm falls"

# crossings: registers that do not change while read
[[crossing]]
scheme = "static"
from = ["u_register_ring.gen_bank[*].bank_epoch_seconds", "u_register_ring.gen_bank[*].bank_epoch_picoseconds_high", "u_register_ring.gen_bank[*].bank_epoch_picoseconds_low", "u_register_ring.gen_bank[*].bank_stream_id", "u_register_ring.gen_bank[*].bank_start_seconds", "u_register_ring.gen_bank[*].bank_start_ticks"]
reason = "stream configuration is written only while the stream is disabled, a ring reset clears it 320 ns or more after the enables fall, and the packet side's match is gated by the synchronized enable"

[[crossing]]
scheme = "static"
from = ["u_local_time.snapshot_*", "u_timestamp_mapper.snapshot_*", "u_epoch_scheduler.snapshot_*", "u_farrow_interpolator.snapshot_*", "u_ingress_parser.snapshot_*", "u_rate_table.snapshot_*", "u_sequence_checker.snapshot_*", "u_write_controller.snapshot_*"]
to = ["u_register_ring.read_hold", "u_register_ring.ring_data_out"]
reason = "snapshot copies change only on a snapshot request and are read once its acknowledge is back"

# crossings: resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_pkt_n", "rst_ref_n", "rst_ring_n"]
modes = ["func"]
reason = "outside resets, released through a two-stage reset synchronizer per domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_pkt_n", "rst_ref_n", "rst_ring_n"]
modes = ["shift", "capture"]
reason = "test_mode holds every synchronized reset inactive in shift and in capture"

[[crossing]]
scheme = "reset"
from = ["u_pkt_reset.second_stage"]
reason = "the packet side's synchronized reset doubles as its alive flag and reaches the core side through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_local_time.ref_alive"]
to = ["u_time_crossing.alive_sync.first_stage"]
reason = "the local-time alive flag falls with its reset and reaches the core side through a two-flop synchronizer"
