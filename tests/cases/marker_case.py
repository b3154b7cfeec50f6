#!/usr/bin/env python3
"""Writes a marker database with one M1.b marker at a given place, for the marker check's case."""
import sys

path, x, y = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
with open(path, "w") as handle:
    handle.write(f"""<?xml version="1.0" encoding="utf-8"?>
<report-database>
 <top-cell>track_fitter_context</top-cell>
 <items>
  <item>
   <category>'M1.b'</category>
   <cell>track_fitter_context</cell>
   <values>
    <value>box: ({x},{y};{x + 0.1},{y + 0.1})</value>
   </values>
  </item>
 </items>
</report-database>
""")
