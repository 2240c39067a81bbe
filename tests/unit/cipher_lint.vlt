`verilator_config
// constants of the shared package that the cipher group does not read
lint_off -rule UNUSEDPARAM -file "*/kasai_pkg.sv"
