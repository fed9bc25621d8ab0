"""Edge picture of a layout"""

import argparse

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, help="the kit's layer properties file")
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--outline", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--size", nargs=2, type=int, default=(900, 600))
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Load the layout with the kit's colors
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.select_cell(view.cellview(index).layout().cell(args.top).cell_index(), index)
    view.max_hier()

    # Draw the outline as a marker
    outline = db.DBox(*args.outline)
    marker = lay.Marker(view)
    marker.set(outline)
    marker.color = 0x000000
    marker.line_width = 2
    marker.dither_pattern = -1

    view.zoom_box(db.DBox(*args.window))
    view.save_image(args.output, *args.size)
    print(f"edge picture: {args.output} from {args.gds}, window {args.window}")


if __name__ == "__main__":
    main()
