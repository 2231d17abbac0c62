import sys

import odb

CLOCK_PREFIXES = ("clkbuf", "clock_", "port_tree", "channel_tree")
TREE_GROUPS = (("clock_trunk", "trunk"), ("channel_mouth", "trunk"), ("channel_tree", "channel"),
               ("port_tree", "port"))


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def is_clock_buffer(inst):
    net = output_net(inst)
    return inst.getName().startswith(CLOCK_PREFIXES) or net is not None and net.getSigType() == "CLOCK"


def tree_group(name):
    for prefix, group in TREE_GROUPS:
        if name.startswith(prefix):
            return group
    return "tree"


def write_flylines(stream, net, group, x, y):
    for load in net.getITerms():
        if load.isInputSignal():
            found, load_x, load_y = load.getAvgXY()
            if found:
                stream.write(f"line fly_{group} {x} {y} {load_x} {load_y}\n")


def main():
    grid = "--grid" in sys.argv[1:]
    arguments = [argument for argument in sys.argv[1:] if argument != "--grid"]
    if len(arguments) != 2:
        print("usage: openroad -python -exit stage_shapes.py [--grid] DATABASE.odb SHAPES.txt")
        return 1
    database, shapes = arguments

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()

    with open(shapes, "w") as stream:
        stream.write(f"units {block.getDbUnitsPerMicron()}\n")
        points = " ".join(f"{point.getX()} {point.getY()}" for point in block.getDieAreaPolygon().getPoints())
        stream.write(f"polygon die {points}\n")

        # cells by class
        buffers = []
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.getType() == "CORE_SPACER":
                continue
            box = inst.getBBox()
            if master.isBlock():
                kind = "macro"
                # labelled by the wrapper, whose instance name tells the SRAMs apart
                x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
                stream.write(f"text label {x} {y} {inst.getName().rsplit('.', 1)[0]}\n")
            elif is_clock_buffer(inst):
                kind = "clock_buffer"
                buffers.append(inst)
            elif master.findMTerm("CLK") is not None:
                kind = "register"
            else:
                kind = "logic"
            stream.write(f"box {kind} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")

        # Clock nets without wires get a line from driver to every load, so that an unrouted tree shows
        # its shape. The clock inputs are drawn as drivers too, to show where each tree starts.
        buffer_names = {inst.getName() for inst in buffers}
        for inst in buffers:
            net = output_net(inst)
            if net is not None and net.getWire() is None:
                found, x, y = net.getFirstOutput().getAvgXY()
                if found:
                    write_flylines(stream, net, tree_group(inst.getName()), x, y)
        for bterm in block.getBTerms():
            net = bterm.getNet()
            if bterm.getIoType() != "INPUT" or net is None or net.getWire() is not None:
                continue
            if any(iterm.getInst().getName() in buffer_names for iterm in net.getITerms()):
                found, x, y = bterm.getFirstPinLocation()
                if found:
                    write_flylines(stream, net, "trunk", x, y)

        # routed wires by layer, vias left out
        for net in block.getNets():
            wire = net.getWire()
            if wire is None:
                continue
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            while paths.getNextPath(path):
                segment = odb.dbWirePathShape()
                while paths.getNextShape(segment):
                    shape = segment.shape
                    if not shape.isVia():
                        stream.write(f"box {shape.getTechLayer().getName()} {shape.xMin()} {shape.yMin()} "
                                     f"{shape.xMax()} {shape.yMax()}\n")

        # power grid
        if grid:
            for net in block.getNets():
                for swire in net.getSWires():
                    for shape in swire.getWires():
                        if not shape.isVia():
                            stream.write(f"box {shape.getTechLayer().getName()}_grid {shape.xMin()} {shape.yMin()} "
                                         f"{shape.xMax()} {shape.yMax()}\n")

    print(f"shapes of {database} in {shapes}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
