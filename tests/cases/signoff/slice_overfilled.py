# the slice's core shrunk to 80% of its area, so utilisation as sized rises to about 67%
core = block.getCoreArea()
block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMin() + int(core.dx() * 0.8), core.yMax()))
