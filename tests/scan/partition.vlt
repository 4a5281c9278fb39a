`verilator_config

// one model of the partition serves its eight instances, which keeps the build to minutes
hier_block -module "lecc_chan"
