include = ["signoff/ufs_tracer.limits.toml", "signoff/bumps.toml", "signoff/ufs_tracer.common.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/8_final.def"
gds = "build/flow/8_final.gds"
