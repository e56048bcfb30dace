# GDS of a routed DEF, with the cells' own layouts merged in
#
# klayout -zz -r flow/common/gds_merge.py -rd tech=LYT -rd lefs="A.lef B.lef"
#     -rd cells="A.gds B.gds" -rd def=ROUTED.def -rd out=OUT.gds [-rd blocks="X.gds"]
#     [-rd allow_empty="fakeram.* fakeregfile.*"]
import mmap
import os
import re
import struct
import subprocess
import sys
import time

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# The reader takes a relative LEF path from the DEF's folder, so a block's
# abstract under build/ would be missed and its instances placed as empty
# dummies.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

libraries = []
for path in cells.split() + globals().get("blocks", "").split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
options.lefdef_config.macro_layouts = libraries
# Every macro takes its geometry from the cells' GDS, never from its LEF.
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(globals()["def"], options)

# A cell that no GDS holds would be left empty in the merged layout. The
# kit's SRAM stand-ins have no layout at all, so they stay empty by name.
allowed = [re.compile(pattern) for pattern in globals().get("allow_empty", "").split()]
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.name != layout.top_cell().name
         and not any(pattern.fullmatch(cell.name) for pattern in allowed)]
if empty:
    print(f"gds_merge: no layout for {len(empty)} cells, such as {' '.join(sorted(empty)[:5])}")
    sys.exit(1)

# Header time
# BGNLIB and BGNSTR carry the time of writing, which would make every build's
# GDS differ. They get the commit's time instead (SOURCE_DATE_EPOCH when set,
# else the committer time of HEAD), so equal layouts give equal checksums.
epoch = os.environ.get("SOURCE_DATE_EPOCH")
if not epoch:
    epoch = subprocess.run(["git", "log", "-1", "--format=%ct", "HEAD"], capture_output=True,
                           text=True, check=True).stdout.strip()
stamp = time.gmtime(int(epoch))
stamp = struct.pack(">6h", stamp.tm_year, stamp.tm_mon, stamp.tm_mday, stamp.tm_hour, stamp.tm_min, stamp.tm_sec) * 2

layout.write(out)

headers = 0
with open(out, "r+b") as handle, mmap.mmap(handle.fileno(), 0) as data:
    at = 0
    while at < len(data):
        length, kind = struct.unpack_from(">HB", data, at)
        if length < 4:
            print(f"gds_merge: record of {length} bytes at {at} in {out}")
            sys.exit(1)
        if kind in (0x01, 0x05):
            if length != 28:
                print(f"gds_merge: header record of {length} bytes at {at} in {out}")
                sys.exit(1)
            data[at + 4:at + 28] = stamp
            headers += 1
        elif kind == 0x04:
            break
        at += length
if not headers:
    print(f"gds_merge: no BGNLIB or BGNSTR in {out}")
    sys.exit(1)
print(f"gds_merge: wrote {out}, top cell {layout.top_cell().name}, "
      f"{headers} headers dated {time.strftime('%Y-%m-%d %H:%M:%S', time.gmtime(int(epoch)))} UTC")
