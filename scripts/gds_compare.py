# ----------------------------------------------------------------------------
# gds_compare.py : GDSII files record by record, dates apart
# ----------------------------------------------------------------------------
"""Usage: python3 scripts/gds_compare.py OLD.gds NEW.gds

The modification and access dates of BGNLIB and BGNSTR records are left out.
The exit status is 1 when the record counts or any other record differ."""

import struct
import sys

DATED = (0x0102, 0x0502)


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            raise SystemExit(f"{path}: record of length {length} at byte {position}")
        yield kind, data[position + 4:position + length]
        position += length


old = list(records(sys.argv[1]))
new = list(records(sys.argv[2]))
differing = 0
dated = 0
for (old_kind, old_body), (new_kind, new_body) in zip(old, new):
    if old_kind == new_kind and old_body == new_body:
        continue
    if old_kind == new_kind and old_kind in DATED and len(old_body) == len(new_body):
        dated += 1
    else:
        differing += 1
print(f"{len(old)} and {len(new)} records, {differing} differing, "
      f"{dated} BGNLIB or BGNSTR records with other dates only")
sys.exit(0 if len(old) == len(new) and differing == 0 else 1)
