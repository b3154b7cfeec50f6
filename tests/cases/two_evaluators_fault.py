#!/usr/bin/env python3
"""Rewrite a copy of the track pipeline so that the lane's arc-length register loads in every cycle but its own."""

import argparse

GOOD = """      lane_arc_length <= window_arc_length;
    end
"""
FAULTY = """    end
    if (!in_flight[T_LANE]) begin
      lane_arc_length <= window_arc_length;
    end
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pipeline", help="track_pipeline.sv of a copy of the RTL, rewritten in place")
    options = parser.parse_args()

    text = open(options.pipeline).read()
    if text.count(GOOD) != 1:
        raise SystemExit(f"{options.pipeline}: the arc-length load is not found exactly once")
    open(options.pipeline, "w").write(text.replace(GOOD, FAULTY))


if __name__ == "__main__":
    main()
