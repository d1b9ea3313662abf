# u_slice3 moved 20 um east, so its channel is 49.76 um wide
slice = block.findInst("u_slice3")
slice.setPlacementStatus("PLACED")
x, y = slice.getLocation()
slice.setLocation(x + 20 * block.getDbUnitsPerMicron(), y)
