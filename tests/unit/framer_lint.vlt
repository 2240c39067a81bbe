`verilator_config
// the kit's cell and macro models are read only to resolve the wrappers
lint_off -file "*/asap7sc7p5t_*.v"
lint_off -file "*/sim/macros/*"
// constants of the shared package that these units do not read
lint_off -rule UNUSEDPARAM -file "*/kasai_pkg.sv"
// the GHASH queues need no fill count
lint_off -rule PINCONNECTEMPTY -file "*/ghash_unit.sv"
