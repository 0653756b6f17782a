include = "signoff/menhaden_isq.limits.toml"
design = "eco/design.json"

[files]
synth = "build/menhaden_isq_eco/synth.v"
odb = "build/menhaden_isq_eco/route.odb"
gds = "build/menhaden_isq_eco/menhaden_isq.gds"

# The guard is patched into the routed base database. Its twelve flops are new
# clock sinks on the register tree's leaves and new scan cells. The gates that
# first combine each head's ready and flush registers take the hold-off mask
# as one more input, in place, and those that no longer fit there move to
# the nearest free sites. They are named below as the ECO stage lists them
# (reports/eco_moved.txt); the names follow the base synthesis's numbering
# and the ECO's repair, so the list is made again whenever either changes.
# A bus bit is named by its index between two stars: with a ? in place of
# each bracket, the names matched no change in run R18.
[frozen]
start = "build/menhaden_isq/route.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["u_issue.held_q*", "u_issue.issued_q*", "u_issue.wait_count*", "u_issue.favour*",
  "u_issue._43431_", "u_issue._43453_", "u_issue._43477_", "u_issue._43494_",
  "u_steer.fifo_thread*3*", "u_steer.fifo_thread*6*", "u_steer.fifo_thread*10*", "u_steer._62371_", "u_steer._62374_"]
reason = "the guard adds twelve flops (two 3-bit counters and, for each thread, a held, an issued and a favour-due bit), which join existing clock leaves and scan chains, one mask cell for each head and about 80 gates for the held and issued terms and the wait counts; each head's first eligibility gates take the mask as one more input, and four of them moved to fit on the bases of runs R24, R25 and R26 (five on R18's and R21's, not all the same gates); the repair of the ECO's own nets widened FIFO thread flops that also drive the guard (three in run R29) and steering gates on the extracted wires, and they moved to fit; the list names the cells that moved in run R30 (its reports/eco_moved.txt: two steering gates), since a name that matches no change fails the check"

# At most 250 cells added or moved in all; each figure alone is held to it here
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_moved"
max = 250

# Functional mode holds scan_en low, shift mode holds it high
[[mode]]
name = "func"
sdc = ["constraints/menhaden_isq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/menhaden_isq_shift.sdc"]

# Scan ports in functional mode, where scan_en is held low
[[timing.port]]
name = ["scan_en", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.2]

# Tester budgets in shift mode, a fifth of the shift period
[[timing.port]]
name = ["disp_*", "flush_*", "wake_*", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata", "scan_en", "scan_in"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["stall", "iss_*", "apb_prdata", "apb_pready", "apb_pslverr", "scan_out"]
modes = ["shift"]
output_ns = [0.0, 2.0]

# Payload RAM, typical view only
[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["models/fakeregfile_32x46.v"]

# Scan is inserted by the flow, and the ECO adds its flops to the chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops before placement, and the chains are stitched after global placement"

# Lockup latches where a scan chain passes between clock domains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a scan chain passes from the pclk flops to the clk flops through a DLLx1 lockup latch on pclk, which holds the last pclk bit for the high half of the shift cycle"

# Inputs that the register file never reads
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "the registers are word aligned, so the two byte-address bits select nothing, and the slave evaluates an access on apb_psel alone, which also serves a setup edge that fell during an APB reset"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "each reset passes a two-stage reset synchronizer of its own domain; rst_n also sets the core-in-reset flag on pclk, which is itself a reset synchronizer"

# Toggle handshake between the APB register file and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_counters.ack"]
reason = "the request and acknowledge toggles each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cap0", "u_apb.cap1", "u_apb.op", "u_apb.index"]
reason = "the caps, operation and counter index change only while no transfer is open, and the core samples them only in a cycle where the synchronized request differs from ack"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot"]
reason = "the snapshot is written before ack toggles and stays stable until the next request, and the APB side samples it only once the synchronized acknowledge has closed the transfer"
