# Sign-off settings that the configurations of both tops share, cdeq_top and cdeq_top128: the bumps, modes,
# scan ports and crossings. Each top adds its coefficient store (signoff/TOP.store.toml), and each
# configuration its design file, its speed grade's clk period in ps (clk_period_ps, which the functional SDC
# reads), the tile run whose pass it counts and its power goal.
include = "signoff/cdeq_top.sources.toml"

[[mode]]
name = "func"
sdc = ["constraints/cdeq_top/func.sdc", "constraints/cdeq_top/func_mode.sdc"]
vars = { CDEQ_CLK_PERIOD_PS = "$clk_period_ps" }

[[mode]]
name = "shift"
sdc = ["constraints/cdeq_top/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Crossings (Kahoolawe-CDEQ specification, Clocks, resets and crossings)
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request"]
stages = 3
reason = "the handshake's request into clk, three flops as the crossing table gives"

[[crossing]]
scheme = "synchroniser"
from = ["u_engine.acknowledge", "u_clk_reset_sync.retimed_n"]
stages = 2
reason = "the handshake's acknowledge into reg_clk and the clk domain's reset state for IN_RESET, two flops each"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously at the ports and released through the reset synchronizers"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile*.scan_in"]
modes = ["func"]
reason = "scan data is idle in functional operation, where scan_en is 0; shift mode times these paths"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held low in functional operation; it selects the reset synchronizers' bypass for scan test"

[[crossing]]
scheme = "qualified"
from = ["u_engine.active_bank", "u_engine.shadow_bank", "u_bist.done", "u_bist.pass", "u_bist.fail_word", "u_bist.fail_element", "u_bist.fail_background"]
reason = "the status word, held still while the acknowledge is high and copied on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.g_stage[*].stage", "u_reg_port.command_code", "u_reg_port.command_bank"]
reason = "the staging word, code and bank, held still from request to acknowledge and captured on the synchronized request"
