#!/usr/bin/env python3
"""Write the design.json of a patched copy of the sources.

usage: eco_design.py BASE_JSON COPY_DIR [NEW_FILE ...] > COPY_DIR/design.json

Every rtl/ and tb/ path of the base design.json is moved under COPY_DIR, where make has put the
patched copies; NEW_FILE names an RTL file that the patch adds (its path under COPY_DIR), which
joins the file list before the top. A path that does not exist in the copy stops the script.
"""
import json
import os
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    base_path, copy_dir = sys.argv[1], sys.argv[2].rstrip('/')
    new_files = sys.argv[3:]
    with open(base_path) as handle:
        design = json.load(handle)

    def moved(path):
        if path.startswith(('rtl/', 'tb/')):
            path = f'{copy_dir}/{path}'
            if not os.path.exists(path):
                sys.exit(f'eco_design: {path} is missing in the patched copy')
        return path

    files = [moved(path) for path in design['files']]
    top_file = f"{copy_dir}/rtl/{design['top']}.sv"
    for path in new_files:
        if not os.path.exists(path):
            sys.exit(f'eco_design: new file {path} is missing')
        files.insert(files.index(top_file) if top_file in files else len(files), path)
    design['files'] = files
    design['bench']['files'] = [moved(path) for path in design['bench']['files']]
    design['bench']['data'] = [moved(path) for path in design['bench']['data']]
    if design.get('model'):
        design['model'] = moved(design['model'])
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write('\n')


if __name__ == '__main__':
    main()
