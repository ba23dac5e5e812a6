include = "signoff/kowari_dfe.limits.toml"
name = "kowari_dfe-$rev"
design = "design.json"
patience = 4

[vars]
rev = "a"
stage = "6_final"

[files]
synth = "build/flow/synth/results/1_2_yosys.v"
odb = "build/flow/$rev/results/$stage.odb"
gds = "build/flow/$rev/results/6_final.gds"

# REVISIONS
# Both revisions are held to revision A's netlist once its chains are
# stitched; revision B runs with -D rev=b.

[frozen]
start = "build/flow/a/results/3_scan.v"
keep = ["logic", "ports"]
reason = "revision B re-implements revision A's scan netlist, with only sizing and buffering free"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
reason = "the register request is asynchronous and enters through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["reg_we", "reg_addr", "reg_wdata"]
reason = "the host holds write enable, address and data from before the request until the acknowledge, and they are sampled only once the synchronized request is seen"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_smp_n"]
modes = ["func"]
reason = "each reset enters every domain it reaches through a two-flop reset synchronizer; the core logic and the ring read side take it on a clock edge, and only the handshake outputs, out_valid and the ring write side are cleared at once"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_wr.write_gray", "u_ring_wr.write_pointer[8]", "u_ring_rd.read_gray", "u_ring_wr.overflow", "u_sequencer.armed", "u_ring_wr.write_armed"]
reason = "Gray pointers of the ring, the level overflow flag, the armed state and its echo from the write side cross through two-flop synchronizers; synthesis merges the write pointer's Gray and binary top bits, which are equal, into write_pointer[8]"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["reg_wdata[15]"]
reason = "the register port is 16 bits wide and no register has a writable bit 15 (the widest field, PREAMBLE_SEED, is 15 bits)"

# SCAN

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout flow"
