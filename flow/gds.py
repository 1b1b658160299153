#!/usr/bin/env python3
"""GDS of the routed block, from its DEF and the kit's cell layouts."""
import argparse
import os
import sys

import klayout.db as db

EMPTY_ALLOWED = ('fakeram_256x64', 'fakeram7_64x28')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    platform = os.path.join(os.environ['FLOW_HOME'], 'platforms', 'asap7')
    technology = db.Technology()
    technology.load(os.path.join(platform, 'KLayout', 'asap7.lyt'))
    options = technology.load_layout_options
    config = options.lefdef_config
    lef = os.path.join(platform, 'lef')
    config.lef_files = [os.path.join(lef, name) for name in (
        'asap7_tech_1x_201209.lef', 'asap7sc7p5t_28_L_1x_220121a.lef', 'asap7sc7p5t_28_SL_1x_220121a.lef',
        'fakeram_256x64.lef', 'fakeram7_64x28.lef')]
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)

    # Cell layouts
    # Cells that the DEF places come from the kit's GDS. The SRAMs have no
    # layout in the kit and stay as empty cells with their LEF name.
    for name in ('asap7sc7p5t_28_L_220121a.gds', 'asap7sc7p5t_28_SL_220121a.gds'):
        layout.read(os.path.join(platform, 'gds', name))
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    empty = sorted(layout.cell(index).name for index in top.called_cells()
                   if layout.cell(index).is_empty() and layout.cell(index).name not in EMPTY_ALLOWED)
    if empty:
        print(f'cells without layout: {", ".join(empty[:10])}', file=sys.stderr)
        sys.exit(1)

    layout.write(args.out)
    print(f'wrote {args.out}: {len(list(top.each_inst()))} instances')


if __name__ == '__main__':
    main()
