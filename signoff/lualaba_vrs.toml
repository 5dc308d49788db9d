# lualaba_vrs, the top level with four hardened slices
include = "signoff/lualaba_vrs.limits.toml"
design = "designs/lualaba_vrs.json"

# Folder of the slice's layout views; an early run may point it at other views with -D
[vars]
slice_views = "build/vrs_slice/layout"

[files]
synth = "build/lualaba_vrs/synth.v"
def = "build/lualaba_vrs/layout/final.def"
gds = "build/lualaba_vrs/layout/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/lualaba_vrs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lualaba_vrs_shift.sdc"]

# Tester budget in shift mode, a fifth of the scan period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Scan outputs in functional mode, timed like the register port on the core clock
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.9]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chained after placement, and each slice's scan inputs are rewired to the chain's lockup latches, so functional comparison holds the scan enable low"

# The rtl check cannot pair the normalizer's output and divider pipeline registers, which synthesis merges and
# moves; the project's equivalence check (make equiv-top) proves the final netlist equal to the RTL with free
# register matching, and the rest of the top is paired register by register.
[[retimed]]
registers = ["u_normalizer.*"]
reason = "synthesis merges equal divider-lane registers and moves the output skid registers; proved by the project's equivalence check"

# Lane crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_buffer.write_gray"]
reason = "Gray write pointer of each elastic buffer, from the lane clock to the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_buffer.read_gray"]
reason = "Gray read pointer of each elastic buffer, from the core clock back to the lane clock"

[[crossing]]
scheme = "qualified"
from = ["g_lane*.u_buffer.g_entry*.entry"]
reason = "buffer words, read into the head register only below the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_lane_rx.aligned"]
reason = "lane alignment status, a level read by the status register"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_lane_invert"]
reason = "LANES.INVERT, taken by each receiver in the third cycle after its lane reset and held until the next; written while the lane is in reset, and a core reset alone clears it without reaching the held copy"

# Scan path into the slices
[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
to = ["u_slice*.scan_in"]
reason = "scan data from a lockup latch of a lane clock into a slice's chain; it carries data only in shift mode, where every domain runs on scan_clk, and in func the slice ignores scan_in because scan_en is 0 (the slice's equivalence check holds scan_en at 0)"

# Sweep pulse
[[crossing]]
scheme = "synchroniser"
from = ["sweep_pulse"]
reason = "an outside pin with no clock, sampled by a two-flop synchronizer in the core clock"

# Resets in functional mode
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n*"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a synchronizer in every domain it clears; a lane reset also reaches the core as data through a two-flop synchronizer"

# Resets in shift mode
[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n*"]
modes = ["shift"]
reason = "in shift mode every reset synchronizer passes its pin, so the tester drives the registers' resets directly"

# The slice, hardened at its own level
[[macro]]
name = "vrs_slice"
lef = "$slice_views/vrs_slice.lef"
gds = "$slice_views/final.gds"
lib = { slow = "$slice_views/vrs_slice_slow.lib", typical = "$slice_views/vrs_slice_typ.lib", fast = "$slice_views/vrs_slice_fast.lib" }

# The kit's extra DRC rules run on one core and take over an hour on a die of this size; a release of over
# 10,000 cells leaves them out too. The main rules run in full, and the slice passed the extra rules at its level.
[decks]
extra_rules = false

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the scan data for half a cycle wherever a chain passes from one clock tree to another"
