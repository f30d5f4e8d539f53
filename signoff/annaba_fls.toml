include = "signoff/annaba_fls.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/annaba_fls/synth/annaba_fls.synth.v"
odb = "build/annaba_fls/final/annaba_fls.final.odb"
gds = "build/annaba_fls/final/annaba_fls.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# rst_n is sampled by one flop beside its pin and also clears the ready, valid
# and interrupt port flops. It has an input delay in both modes, so it is a
# synchronous input and needs no [[crossing]] entry.

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan script swaps the flops and stitches the eight chains after placement"

[power]
workload = "test=workload"
