# every spare and every decap cell removed
for inst in list(block.getInsts()):
    if inst.getName().startswith("spare_") or inst.getMaster().getName().startswith("sg13g2_decap_"):
        inst.setDoNotTouch(False)
        odb.dbInst.destroy(inst)
