`verilator_config
// the kit's cell and macro models are read only to resolve the wrappers
lint_off -file "*/asap7sc7p5t_*.v"
lint_off -file "*/sim/macros/*"
// constants of the shared package that these units do not read
lint_off -rule UNUSEDPARAM -file "*/kasai_pkg.sv"
// queues whose fill count is not read
lint_off -rule PINCONNECTEMPTY -file "*/ghash_unit.sv"
lint_off -rule PINCONNECTEMPTY -file "*/frame_builder.sv"
