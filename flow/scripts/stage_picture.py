import sys

import klayout.db as kdb
import klayout.lay as klay

# legend text, fill, frame, dither pattern (0 solid, 1 hollow) and frame width, with the top layer first
STYLES = {
    "legend": ("", 0x000000, 0x000000, 1, 1),
    "label": ("", 0x000000, 0x000000, 1, 1),
    "die": ("", 0x000000, 0x000000, 1, 2),
    "fly_trunk": ("clock inputs and trunk", 0xc000c0, 0xc000c0, 1, 4),
    "fly_channel": ("channel subtree", 0x0000d0, 0x0000d0, 1, 2),
    "fly_port": ("port subtrees", 0x00a000, 0x00a000, 1, 3),
    "fly_tree": ("other clock nets", 0x505050, 0x505050, 1, 1),
    "TopMetal1": ("TopMetal1", 0x606060, 0x606060, 0, 0),
    "Metal5": ("Metal5", 0xa050d0, 0xa050d0, 0, 0),
    "Metal4": ("Metal4", 0x00a0c0, 0x00a0c0, 0, 0),
    "Metal3": ("Metal3", 0x30a030, 0x30a030, 0, 0),
    "Metal2": ("Metal2", 0xe07020, 0xe07020, 0, 0),
    "Metal1": ("Metal1", 0x3050ff, 0x3050ff, 0, 0),
    "TopMetal1_grid": ("TopMetal1 grid", 0x808080, 0x808080, 1, 1),
    "Metal5_grid": ("Metal5 grid", 0xc8a0e0, 0xc8a0e0, 0, 0),
    "macro": ("SRAM macro", 0xd0d0d0, 0x000000, 0, 1),
    "clock_buffer": ("clock buffer", 0xe00000, 0xe00000, 0, 2),
    "register": ("register", 0x7ea6e0, 0x7ea6e0, 0, 0),
    "logic": ("other logic", 0xf0d090, 0xf0d090, 0, 0),
    "Metal1_grid": ("Metal1 rails", 0xdcdcf0, 0xdcdcf0, 0, 0),
}


def read_shapes(path, layout, top):
    layers = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[0] == "units":
                layout.dbu = 1.0 / int(words[1])
                continue
            if words[1] not in layers:
                layers[words[1]] = layout.layer(len(layers) + 1, 0, words[1])
            shapes = top.shapes(layers[words[1]])
            if words[0] == "text":
                text = kdb.Text(" ".join(words[4:]), int(words[2]), int(words[3]))
                text.halign = kdb.Text.HAlignCenter
                text.valign = kdb.Text.VAlignCenter
                shapes.insert(text)
                continue
            values = [int(word) for word in words[2:]]
            if words[0] == "box":
                shapes.insert(kdb.Box(*values))
            elif words[0] == "line":
                shapes.insert(kdb.Edge(*values))
            elif words[0] == "polygon":
                shapes.insert(kdb.Polygon([kdb.Point(values[i], values[i + 1]) for i in range(0, len(values), 2)]))
    return layers


def main():
    if len(sys.argv) != 3:
        print("usage: stage_picture.py SHAPES.txt PICTURE.png")
        return 1
    shapes, picture = sys.argv[1:]

    layout = kdb.Layout()
    top = layout.create_cell("top")
    layers = read_shapes(shapes, layout, top)

    # The legend goes down from the top right corner of the die box, into the notch of the L outline.
    bounds = top.bbox()
    step = bounds.height() // 36
    x = bounds.right - 11 * step
    y = bounds.top - step
    layers["legend"] = layout.layer(len(layers) + 1, 0, "legend")
    for name, (label, *_) in STYLES.items():
        if name not in layers or not label:
            continue
        swatch = top.shapes(layers[name])
        if name.startswith("fly_"):
            swatch.insert(kdb.Edge(x, y, x + 2 * step, y))
        else:
            swatch.insert(kdb.Box(x, y - step // 3, x + 2 * step, y + step // 3))
        legend = kdb.Text(f"  {label}", x + 2 * step, y)
        legend.valign = kdb.Text.VAlignCenter
        top.shapes(layers["legend"]).insert(legend)
        y -= step

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.clear_layers()
    for name, (label, fill, frame, pattern, width) in reversed(STYLES.items()):
        if name not in layers:
            continue
        node = klay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layers[name]).layer}/0"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        node.width = width
        view.insert_layer(view.end_layers(), node)

    for name in layers:
        if name not in STYLES:
            print(f"warning: no style for {name}, so its shapes are not drawn")

    view.max_hier_levels = 1
    view.zoom_fit()
    view.save_image(picture, 1200, 860)
    print(f"picture of {shapes} in {picture}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
