# cells added by port buffering and repair join the supplies
global_connect
