# ==========================================================================
# handoff_gds.py
# Partition layout merged into the top's GDS
# ==========================================================================

import sys

import pya

# Run as: klayout -b -r handoff_gds.py -rd top_gds=FILE -rd stream_gds=FILE
#   -rd report=FILE
# The top must hold four instances of the partition, drawn as in the
# partition's own GDS, and six SRAMs, whose cell stays empty because the
# kit's register file has no layout.

PARTITION = "bbrx_stream"
PARTITION_COUNT = 4
SRAM = "fakeregfile_128x64"
SRAM_COUNT = 6


def own_shapes(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def placements(cell, name):
    return sum(1 for inst in cell.each_inst() if inst.cell.name == name)


lines = []
failures = []

stream = pya.Layout()
stream.read(stream_gds)
stream_top = stream.top_cell()
if stream_top is None or stream_top.name != PARTITION:
    failures.append(f"{stream_gds} has no single top cell {PARTITION}")
else:
    box = stream_top.dbbox()
    lines.append(f"{stream_gds}: top cell {PARTITION}, {box.width():.3f} x {box.height():.3f} um")

top = pya.Layout()
top.read(top_gds)
top_cell = top.top_cell()
if top_cell is None or top_cell.name != "bbrx_top":
    failures.append(f"{top_gds} has no single top cell bbrx_top")
else:
    box = top_cell.dbbox()
    lines.append(f"{top_gds}: top cell bbrx_top, {box.width():.3f} x {box.height():.3f} um")

    partition = top.cell(PARTITION)
    if partition is None:
        failures.append(f"no cell {PARTITION} in {top_gds}")
    else:
        placed = placements(top_cell, PARTITION)
        merged_box = partition.dbbox()
        own_box = stream_top.dbbox() if stream_top is not None else None
        shapes = own_shapes(top, partition)
        lines.append(f"{PARTITION}: {placed} instances, {merged_box.width():.3f} x "
                     f"{merged_box.height():.3f} um, {shapes} shapes of its own, "
                     f"{len(partition.called_cells())} cells below it")
        if placed != PARTITION_COUNT:
            failures.append(f"{placed} instances of {PARTITION}, not {PARTITION_COUNT}")
        if shapes == 0 or not partition.called_cells():
            failures.append(f"{PARTITION} is empty in {top_gds}: its GDS was not merged")
        if own_box is not None and merged_box != own_box:
            failures.append(f"{PARTITION} spans {merged_box} in the top, {own_box} in its own GDS")
        if stream_top is not None:
            alone = own_shapes(stream, stream_top)
            if alone != shapes:
                failures.append(f"{PARTITION} has {shapes} shapes in the top, {alone} in its own GDS")

    sram = top.cell(SRAM)
    if sram is None:
        failures.append(f"no cell {SRAM} in {top_gds}")
    else:
        placed = placements(top_cell, SRAM)
        shapes = own_shapes(top, sram)
        lines.append(f"{SRAM}: {placed} instances, {shapes} shapes (the kit's register "
                     f"file has no layout; the cell is an empty abstract)")
        if placed != SRAM_COUNT:
            failures.append(f"{placed} instances of {SRAM}, not {SRAM_COUNT}")
        if shapes != 0 or sram.called_cells():
            failures.append(f"{SRAM} is not empty")

lines += [f"FAIL {failure}" for failure in failures]
lines.append("handoff_gds: " + ("FAIL" if failures else "PASS"))
with open(report, "w") as channel:
    channel.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
