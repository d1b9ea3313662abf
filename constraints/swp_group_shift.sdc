set ::swp_mode shift
source constraints/swp_group.sdc
