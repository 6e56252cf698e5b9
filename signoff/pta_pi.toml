include = "signoff/pta_pi.limits.toml"
design = "designs/pta_pi.json"

# about 100,000 cells and 5.7 mm2 of core
patience = 4

[files]
synth = "build/pi/flow/1_synth.v"
odb = "build/pi/flow/route/pta_final.odb"
gds = "build/pi/flow/route/pta_final.gds"

# the final revision keeps the base revision's outline, pins and pin positions
[frozen]
start = "build/flow/route/pta_final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "the protection-information drop is implemented again in the frozen base's outline and pin list"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/pta_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pta_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and the sixteen chains are inserted after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-stage synchronizer at the west end"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode takes the reset straight from rst_n around the synchronizer, and the tester holds rst_n released while it shifts"

[power]
workload = "test=pi_workload"

[[goal]]
figure = "bench_pi_ingress_beats_per_kcycle"
min = 1000

# The kit's extra rules on a block of about 100,000 cells had not ended after
# five hours on the base revision. A release leaves them out above 10,000
# cells, and every run does so here too.
[decks]
extra_rules = false
