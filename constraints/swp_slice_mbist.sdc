set ::swp_mode mbist
source constraints/swp_slice.sdc
