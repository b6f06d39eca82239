# cdeq_top128's coefficient store: four 128 by 64 macros, and the BIST's failing macro in the status word
[[macro]]
name = "fakeram7_128x64"
model = ["tb/fakeram7_128x64.v"]

[[crossing]]
scheme = "qualified"
from = ["u_bist.fail_macro"]
reason = "part of the status word, held still while the acknowledge is high and copied on the synchronized acknowledge"
