# ============================================================================
# overlay.py : layout picture drawn over its density map
# ============================================================================
# Run as: klayout -zz -rd density=PNG -rd layout=PNG -rd area="X0 Y0 X1 Y1"
#         -rd blocks="X0 Y0 X1 Y1 ..." -rd out=PNG -r overlay.py
# Both pictures are drawn by OpenROAD over the same area and width. Failures
# raise, which ends klayout with status 1.

import pya

BLOCK_GREY = pya.QColor(64, 64, 64)

base = pya.QImage(density).convertToFormat(pya.QImage.Format_RGB32)
drawn = pya.QImage(layout).convertToFormat(pya.QImage.Format_ARGB32)
if base.isNull() or drawn.isNull():
    raise RuntimeError(f"overlay: cannot read {density} or {layout}")
if base.width() != drawn.width() or base.height() != drawn.height():
    raise RuntimeError(f"overlay: {density} and {layout} differ in size")

# Microns to pixels, y downward
left, bottom, right, top = (float(value) for value in area.split())
scale = base.width() / (right - left)
corners = [float(value) for value in blocks.split()]
if len(corners) % 4:
    raise RuntimeError(f"overlay: blocks holds {len(corners)} numbers, not four per block")

painter = pya.QPainter(base)

# Blocks in grey, since the density map counts them as full
for index in range(0, len(corners), 4):
    x0, y0, x1, y1 = corners[index:index + 4]
    painter.fillRect(round((x0 - left) * scale), round((top - y1) * scale),
                     round((x1 - x0) * scale), round((y1 - y0) * scale), BLOCK_GREY)

# Layout over the map wherever it is not background
mask = drawn.createMaskFromColor(0xff000000, pya.Qt.MaskOutColor)
drawn.setAlphaChannel(mask.convertToFormat(pya.QImage.Format_Grayscale8))
painter.drawImage(0, 0, drawn)
painter.end()

if not base.save(out, "PNG"):
    raise RuntimeError(f"overlay: cannot write {out}")
