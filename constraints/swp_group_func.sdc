set ::swp_mode func
source constraints/swp_group.sdc
