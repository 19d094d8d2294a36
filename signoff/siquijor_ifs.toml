include = "signoff/siquijor_ifs.common.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/siquijor_ifs/base/1_2_yosys.v"
odb = "build/flow/results/asap7/siquijor_ifs/base/6_final.odb"
gds = "build/flow/results/asap7/siquijor_ifs/base/6_final.gds"

[power]
workload = "test=workload"
