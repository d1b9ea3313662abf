# the slice's rx_a_valid pin loses the buffer behind it
net = slice_block.findBTerm("rx_a_valid").getNet()
for iterm in list(net.getITerms()):
    iterm.disconnect()
