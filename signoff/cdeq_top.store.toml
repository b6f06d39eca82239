# cdeq_top's coefficient store: one 64 by 256 SRAM
[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.v"]
