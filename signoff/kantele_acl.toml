include = "signoff/kantele_acl.limits.toml"
design = "design.json"

[files]
synth = "build/kantele_acl/synth.v"
odb = "build/kantele_acl/final.odb"
gds = "build/kantele_acl/final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]
