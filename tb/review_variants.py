#!/usr/bin/env python3
# ============================================================================
#  review_variants.py    RTL copies without a review fix, for the bench
# ============================================================================

import argparse
import pathlib
import shutil
import sys

# Each variant takes one fix of the design review out of a copy of the RTL.
# The runs listed with it must fail on that copy.
VARIANTS = {
    "start_time": (
        "merge.v",
        "reference_time <= start_time;",
        "reference_time <= 32'd0;",
        ["wrap"],
    ),
    "heads_together": (
        "merge.v",
        "(fill_lowest & {4{fill_allowed}})",
        "(fill_request & {4{fill_allowed}})",
        ["ended"],
    ),
    "ended_overtakes": (
        "buffer_reader.v",
        "drained_flag <= ended_flag & ~restart & ~buffered & ~read_issued & ~read_done"
        " & ~capture_valid & ~entry_valid[0];",
        "drained_flag <= ended_flag & ~restart;",
        ["ended"],
    ),
    "ended_kept": (
        "buffer_reader.v",
        "(ended_flag & ~restart)",
        "ended_flag",
        ["ended"],
    ),
    "history_zero": (
        "link_receiver.v",
        "end else if (link_reset) begin\n            frame_history <= 6'b111111;",
        "end else if (link_reset) begin\n            frame_history <= 6'b000000;",
        ["linkreset", "resets"],
    ),
    "write_early": (
        "link_receiver.v",
        "write_strobe <= record_ready & ~buffer_full;",
        "write_strobe <= record_complete & ~buffer_full;",
        ["linkreset"],
    ),
    "valid_kept": (
        "state_vector.v",
        "end else if (restart) begin\n            seen       <= 4'd0;\n",
        "end else if (restart) begin\n",
        ["coincident"],
    ),
    "valid_ignored": (
        "pattern_term.v",
        "wire [127:0] changed     = slice_valid & (previous ^ value);",
        "wire [127:0] changed     = (previous ^ value);",
        ["coincident"],
    ),
}


def make_copy(name, rtl, build):
    file, old, new, runs = VARIANTS[name]
    target = build / name / "rtl"
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(rtl, target)
    path = target / file
    text = path.read_text()
    if text.count(old) != 1:
        sys.exit(f"{name}: the text to replace occurs {text.count(old)} times in {file}")
    path.write_text(text.replace(old, new))
    return runs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--build", default="build/tb/variants")
    parser.add_argument("--list", action="store_true")
    parser.add_argument("name", nargs="?")
    args = parser.parse_args()

    if args.list:
        print(" ".join(VARIANTS))
        return
    if args.name not in VARIANTS:
        sys.exit(f"no variant named {args.name}")
    runs = make_copy(args.name, pathlib.Path(args.rtl), pathlib.Path(args.build))
    print(" ".join(runs))


if __name__ == "__main__":
    main()
