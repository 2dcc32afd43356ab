[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# port budgets in shift, at the functional shares of each period
[[timing.port]]
name = "host_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 45]

[[timing.port]]
name = "return_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "media_*"
modes = ["shift"]
input_pct = [0, 44]
output_pct = [0, 44]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# scan chains, against each chain's clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 40]
output_pct = [0, 40]

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_media_write.write_gray_published", "u_media_write.read_gray", "u_media_read.write_gray", "u_media_read.read_gray",
        "u_media_ack.u_fifo.write_gray", "u_media_ack.u_fifo.read_gray"]
reason = "Gray pointers of the media FIFOs, two flops in the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_media_write.unacked_zero"]
reason = "level flag of the unacknowledged-write count, read by the core before the host ports open"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.copy_request", "u_apb_regs.copy_ack", "u_apb_regs.read_request", "u_apb_regs.read_ack"]
reason = "toggles of the settings copy and register read handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_media_write.headers", "u_media_read.entries", "u_media_ack.u_fifo.entries"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.ctrl_enable", "u_apb_regs.ctrl_forward_disable", "u_apb_regs.log_base_low", "u_apb_regs.log_base_high", "u_apb_regs.log_slots",
        "u_apb_regs.timeout", "u_apb_regs.open_limit", "u_apb_regs.seq_start", "u_apb_regs.log_index", "u_apb_regs.copy_load"]
reason = "settings held still while a copy request is open, loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.read_select", "u_apb_regs.core_read_data"]
reason = "register read address and data, held still across the read handshake"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_media_n", "presetn"]
to = ["u_rst_core.first_stage", "u_rst_media.first_stage", "u_rst_apb.first_stage", "u_media_reset_in_core.first_stage",
      "u_apb_reset_in_core.first_stage", "u_core_reset_in_media.first_stage", "u_core_reset_in_apb.first_stage"]
modes = ["func"]
reason = "each reset pin is synchronized into every domain"

# scan and test controls
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, and the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "the APB port ignores byte address bits 1:0"

[[allow]]
what = "constant_output"
names = ["host_done_status[1]"]
reason = "completion status has the codes 0 (committed) and 1 (aborted), so its upper bit stays 0"

# full completion queue, TIMEOUT written while groups are open, port rates, the return path at reset edges, the
# first forward read after a core reset, a forward decided in the cycle of its group's release, records sealed
# around a LOAD, register writes during a core reset, media reads queued at a core reset, and the host ports after
# a core reset inside a media reset
[[extra_bench]]
top = "wgu_boundary_tb"
files = ["tb/models/fakeregfile_64x64.sv", "tb/wgu_ref.sv", "tb/wgu_stimulus.sv", "tb/wgu_media_model.sv",
         "tb/wgu_boundary_tb.sv"]
plusargs = ["+test=done_full", "+test=timeout_write", "+test=rates", "+test=return_path", "+test=first_commit",
            "+test=forward_at_release", "+test=load_placement", "+test=apb_write_core_reset",
            "+test=media_read_core_reset", "+test=ports_media_reset"]

# CTRL.FORWARD_DISABLE: the bit flipped by a write and by presetn around forwards, stalls and waits, its counters,
# reads overtaken after release, each reset alone, the register itself, a workload with the bit at 1, waits
# released while the media read queue is full, one of them decided in the cycle of its group's release, and waits
# released while a media reset holds the queue
[[extra_bench]]
top = "wgu_forward_off_tb"
files = ["tb/models/fakeregfile_64x64.sv", "tb/wgu_ref.sv", "tb/wgu_stimulus.sv", "tb/wgu_media_model.sv",
         "tb/wgu_forward_off_ref.sv", "tb/wgu_forward_off_tb.sv"]
plusargs = ["+test=flip_write", "+test=flip_apb_reset", "+test=counters", "+test=overtake", "+test=core_reset",
            "+test=media_reset", "+test=apb_reset", "+test=ctrl", "+test=wait_workload", "+test=release_queue_full",
            "+test=release_media_reset"]

# drop-in replacement for release 1.0: ports, pin shapes and order, die and core unchanged
[frozen]
start = "build/v1.0/src/build/wgu/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the chip takes the block in place of release 1.0, whose layout make v1.0-layout rebuilds from its tag"
