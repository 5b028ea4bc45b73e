import pya

# one logic cell of the top moved east by a site, written over the file unless out_path is given
site = 0.48
layout = pya.Layout()
layout.read(gds_path)
top = layout.top_cell()
chosen = None
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sg13g2_") and not name.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna",
                                                          "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")):
        if chosen is None or (instance.trans.disp.y, instance.trans.disp.x) < \
                (chosen.trans.disp.y, chosen.trans.disp.x):
            chosen = instance
if chosen is None:
    raise RuntimeError("no logic cell in the top of " + gds_path)
before = chosen.dcplx_trans
chosen.transform(pya.DTrans(site, 0.0))
print("moved %s from %s to %s" % (chosen.cell.name, before, chosen.dcplx_trans))
layout.write(globals().get("out_path", gds_path))
