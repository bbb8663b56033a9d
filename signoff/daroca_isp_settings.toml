# Daroca-ISP sign-off settings shared by every configuration
#
# Each configuration names its own modes, since the speed grade's functional
# constraints differ.

# Macros
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_256x32"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.rx_request", "u_apb_regs.u_sync_rx_enable.q", "u_apb_regs.enable_echo", "u_apb_regs.enable_request",
  "u_apb_regs.idle_report",
  "u_apb_regs.table_request", "u_apb_regs.u_table_engine.acknowledge",
  "u_apb_regs.u_core_events.request", "u_apb_regs.u_core_events.acknowledge",
  "u_apb_regs.u_rx_events.request", "u_apb_regs.u_rx_events.acknowledge",
  "u_cdc_fifo.write_gray", "u_cdc_fifo.read_gray",
  "u_cdc_fifo.u_write_handshake.halt", "u_cdc_fifo.u_write_handshake.cleared",
  "u_cdc_fifo.u_read_handshake.halt", "u_cdc_fifo.u_read_handshake.cleared"]
reason = "enable requests and their echoes, idle report, table-access handshake, event request and acknowledge, FIFO Gray pointers and the FIFO reset handshake, each through sync_2ff"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_rx_n", "presetn"]
to = ["u_reset_core.stage", "u_reset_rx.stage", "u_reset_apb.stage"]
modes = ["func"]
reason = "each port reset is asserted asynchronously and released through the reset_sync of its domain"

[[crossing]]
scheme = "reset"
from = ["u_reset_apb.stage[1]", "u_reset_core.stage[1]"]
reason = "the APB reset reaches the other domains only through the sync_2ff of the enable and table requests and of the event handshakes, since the registers that the core and the link side read directly are not reset by it (the configuration registers return to their reset values only once both domains have echoed ENABLE at 0, and neither ENABLE request rises before that); the core reset reaches the APB side only through the sync_2ff of the enable echo, the idle report, the core's event handshake and the core reset itself, and leaves the table acknowledge and response unchanged"

[[crossing]]
scheme = "static"
from = ["u_apb_regs.mode_static_en", "u_apb_regs.mode_dynamic_en", "u_apb_regs.mode_gain_en", "u_apb_regs.mode_bayer",
  "u_apb_regs.threshold_hot", "u_apb_regs.threshold_cold", "u_apb_regs.geometry_width", "u_apb_regs.geometry_height",
  "u_apb_regs.link_timeout"]
reason = "geometry, mode, threshold and time-out registers change only while the ENABLE requests to the core and the receive side and both synchronised echoes are 0: a write also needs ENABLE at 0, and after an APB reset neither request rises until the clear that returns them to their reset values is done; the core and the link side capture them only at a frame start while they see ENABLE at 1"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_write", "u_apb_regs.request_wdata", "u_apb_regs.request_defect", "u_apb_regs.request_index"]
reason = "the request registers are loaded only as the table request rises, after the acknowledge of the previous access has been seen low, no reset changes them, and the core acts on them only between the synchronised request and its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_table_engine.response_error", "u_apb_regs.u_table_engine.response_rdata"]
reason = "the table response is written only with the rising acknowledge, at the end of an access or by the refusal of a request left over from a core reset, and held until the next one; the acknowledge is not reset and falls only after the request, and a refusal needs it low, so neither a reset nor a second answer changes the response while the synchronised acknowledge qualifies it (the assertion table_response_held checks this in every bench run)"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_rx_events.held", "u_apb_regs.u_core_events.held"]
reason = "event bits are loaded only while no request is raised and its acknowledge is low, no reset changes them, and the APB side takes them at the rising synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_fifo.marker_bits"]
reason = "FIFO words are read only below the synchronised Gray write pointer"

# Generated settings
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "$flow/power_sources.toml"

# Inputs that the register map does not read
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pprot", "pwdata[29]", "pwdata[30]"]
reason = "register accesses are word-aligned, pprot is accepted and ignored, and no register or table entry has a field in bits 30:29"
