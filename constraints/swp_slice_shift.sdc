set ::swp_mode shift
source constraints/swp_slice.sdc
