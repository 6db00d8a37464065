`verilator_config

// The four partitions share one model, which cuts the top's build from over 20 minutes to a few.
hier_block -module "btu_part"
