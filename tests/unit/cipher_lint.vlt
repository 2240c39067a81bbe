`verilator_config
// constants of the shared package that the cipher group does not read
lint_off -rule UNUSEDPARAM -file "*/kasai_pkg.sv"
// the kit's cell models, read only for the clock gate's ICG
lint_off -file "*/asap7sc7p5t_SEQ_*"
