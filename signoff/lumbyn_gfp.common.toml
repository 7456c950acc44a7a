# Modes, macro, scan and crossings, shared by the release and its ECO

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# Crossings in mission mode
[[crossing]]
scheme = "synchroniser"
from = ["u_cli_counters.snap_ack", "u_core_counters.snap_ack", "u_egr[*].u_fifo.rd_gray", "u_egr[*].u_fifo.rd_req", "u_egr[*].u_fifo.u_rd_peer_req.q", "u_egr[*].u_fifo.u_wr_peer_req.q", "u_egr[*].u_fifo.wr_gray", "u_egr[*].u_fifo.wr_req", "u_hunt.state", "u_ing[*].u_fifo.rd_gray", "u_ing[*].u_fifo.rd_req", "u_ing[*].u_fifo.u_rd_peer_req.q", "u_ing[*].u_fifo.u_wr_peer_req.q", "u_ing[*].u_fifo.wr_gray", "u_ing[*].u_fifo.wr_req", "u_ring.cli_snap_req", "u_ring.control", "u_ring.core_snap_req"]
reason = "Gray pointers of the crossing FIFOs, their clear handshake, the snapshot request and acknowledge sequences, the delineation state and the control register, each bit into a two-stage sync_cell"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_ring_n"]
to = ["u_rst_ring.stages"]
reason = "outside reset pin, asserted asynchronously and released through the domain's reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_rst_core.stages"]
reason = "outside reset pin, asserted asynchronously and released through the domain's reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_cli_n"]
to = ["u_rst_cli.stages"]
reason = "outside reset pin, asserted asynchronously and released through the domain's reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_rst_cli.stages[1]", "u_rst_core.stages[1]"]
reason = "each domain's reset, read by the ring node through a sync_cell to answer reads of a domain in reset"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_cli_n", "rst_core_n"]
reason = "the reset pins set their synchronizers' outputs asynchronously, and every flip-flop behind them takes that reset synchronously; only the release is synchronized, which is the synchronizer's purpose"

[[crossing]]
scheme = "other"
modes = ["capture", "shift"]
from = ["u_rst_cli.stages[1]", "u_rst_core.stages[1]"]
reason = "in test mode the reset pins drive the domains directly and the tester holds them steady, so the ring domain reads a static level"

[[crossing]]
scheme = "qualified"
from = ["u_cli_counters.snap_data", "u_core_counters.snap_data"]
to = ["u_ring.read_data"]
reason = "snapshot held in its domain and read by the ring node only after the synchronized acknowledge matches the request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.core_snap_sel", "u_ring.cli_snap_sel"]
to = ["u_core_counters.snap_data", "u_cli_counters.snap_data"]
reason = "counter select held by the ring node while a request is open and used only when the synchronized request moves"

[[crossing]]
scheme = "qualified"
from = ["u_ing[*].u_fifo.mem", "u_egr[*].u_fifo.mem"]
to = ["u_ing[*].u_fifo.out_data", "u_egr[*].u_fifo.out_data"]
reason = "FIFO words written in one domain and read in the other only behind the synchronized write pointer"

[[crossing]]
scheme = "static"
from = ["scan_in[15]", "u_occ_core.two_pulses", "u_occ_cli.two_pulses"]
reason = "OCC count registers, loaded through scan in shift mode and held while the tester keeps clk_shift low through capture"

# Crossings in the test modes
[[crossing]]
scheme = "static"
modes = ["capture", "shift"]
from = ["cli_rx_block", "cli_rx_valid", "cli_rx_tag", "line_tx_req", "line_rx_data", "line_rx_valid", "line_rx_tag", "ring_in_valid", "ring_in_data", "ring_node_id", "scan_in", "rst_cli_n", "rst_core_n", "rst_ring_n"]
reason = "the tester holds every input steady from the last shift edge through the capture pulses"

[[crossing]]
scheme = "static"
modes = ["capture", "shift"]
from = ["u_packer.line_tx_valid", "u_packer.line_tx_tag", "u_packer.line_tx_data", "u_encoder.tx_valid", "u_encoder.tx_tag", "u_encoder.tx_block"]
to = ["line_tx_valid", "line_tx_tag", "line_tx_data", "cli_tx_valid", "cli_tx_tag", "cli_tx_block"]
reason = "outputs are strobed by the tester only after the capture pulses have ended and before the next shift"

[[crossing]]
scheme = "static"
modes = ["capture", "shift"]
from = ["*"]
to = ["scan_out"]
reason = "the chain tails reach scan_out, which the tester strobes during shift only, never in the capture window"
