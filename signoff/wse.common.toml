# wse: checks and settings shared by every revision

# Activation store SRAMs, simulated with the project's model: the kit's drives
# X on the read port in cycles without an access.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The hardened slice, placed four times
[[macro]]
name = "wse_slice"
lef = "$slice_views/wse_slice.lef"
gds = "$slice_views/wse_slice.gds"
lib = { slow = "$slice_views/wse_slice_slow.lib", typical = "$slice_views/wse_slice_typical.lib", fast = "$slice_views/wse_slice_fast.lib" }

# Scan ports carry no functional traffic: a fifth of the period in every mode.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/wse.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wse.sdc"]

# Scan flops and chains are put in after placement; the ports stand in the RTL.
[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement; the RTL ties the slices' scan inputs low, and stitching joins them to the top's chains 0 to 31"

# Register port bits that no register uses
[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]"]
reason = "csr_addr is a byte address of 32-bit registers, and the interface specification has bits 1 and 0 ignored"

[[allow]]
what = "unread_input"
names = ["csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "no writable register field lies above bit 23 (the widest is the 24-bit clear mask of ERR_TILE), so write data bits 31 to 24 are ignored"

# Resets: each pin enters only the two-flop reset synchronizer of its own domain.
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain before any flop uses it"

# In scan shift the synchronizers' second stages are on the chains and take
# scan_in through the scan flop's mux, so the raw resets reach only the
# unscanned first stages.
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan shift: the second stages shift the chain, and only the unscanned first stages see the raw resets"

# Register port handshake: request and acknowledge cross as levels.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.port_request"]
reason = "request level of the four-phase handshake, from reg_clk into the core's two-flop synchronizer u_regs.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_ack"]
reason = "acknowledge level from the core back into the register side's two-flop synchronizer u_regs.u_ack_sync"

# Register port data: held while the levels cross.
[[crossing]]
scheme = "qualified"
from = ["u_regs.port_write", "u_regs.port_offset", "u_regs.port_wdata"]
reason = "direction, address and data are loaded when a request starts and held until the acknowledge has returned; the core uses them only in the access cycle, which follows from its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
reason = "read data is loaded in the core's access cycle and held until the next access; the register side loads csr_rdata only when its synchronized acknowledge is high"
