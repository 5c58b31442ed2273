#!/usr/bin/env python3
"""Write one mutant of the RTL: a copy of one source with one change, and the file list that uses it."""

import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def lose_reset_of_q(text):
    # bit_synchronizer with its second stage taken off the reset, as a module of its own name
    text = replace_once(text, r"\bmodule bit_synchronizer\b", "module bit_synchronizer_unreset_q")
    text = replace_once(text, r"\n\s*q <= '0;", "")
    text = replace_once(text, r"\n\s*q <= first_stage;", "")
    return replace_once(text, r"\nendmodule",
                        "\n  always_ff @(posedge clk) begin\n    q <= first_stage;\n  end\n\nendmodule")


def request_sync_unreset(text):
    # Only u_message_crossing.request_sync loses the reset, so that instance takes a renamed
    # copy of the synchronizer and every other synchronizer stays as it is.
    synchronizer = (ROOT / "rtl/bit_synchronizer.sv").read_text()
    text = replace_once(text, r"\bbit_synchronizer request_sync\b", "bit_synchronizer_unreset_q request_sync")
    return text + "\n" + lose_reset_of_q(synchronizer)


def threshold_sum_bit0_low(text):
    # bit 0 of the three-input sum held at 0 in g_threshold[1] alone
    return replace_once(
        text,
        re.escape("assign difference = (SUM_BITS+1)'(visit_accumulator) + (SUM_BITS+1)'(visit_rate) - "),
        "assign difference = (((SUM_BITS+1)'(visit_accumulator) + (SUM_BITS+1)'(visit_rate))"
        " & ~(SUM_BITS+1)'(k == 1)) - ")


def now_ticks_every_cycle(text):
    # the capture condition of now_ticks stuck at 1, now_seconds and now_valid as they are
    text = replace_once(text, r"\n\s*now_ticks <= ticks;", "")
    return replace_once(text, r"\n(\s*)if \(toggle_changed\) begin\n(\s*)now_seconds <= seconds;",
                        r"\n\1now_ticks <= ticks;\n\1if (toggle_changed) begin\n\2now_seconds <= seconds;")


def epoch_seconds_bit6_inverted(text):
    # after mutant 0, bit 6 of the epoch select inverted, here on stream 0's term
    return replace_once(
        text,
        re.escape("selected_epoch_seconds = selected_epoch_seconds | epoch_seconds[s];"),
        "selected_epoch_seconds = (selected_epoch_seconds | epoch_seconds[s]) ^ (32'(s == 0) << 6);")


def destination_valid_low(text):
    # the crossing's valid held at 0, so no message reaches the core
    return replace_once(
        text,
        re.escape("destination_valid <= destination_settle[2] & (request_synchronized != acknowledge);"),
        "destination_valid <= 1'b0;")


def context_valid_unreset(text):
    # context_valid taken off the parser's reset, so it loads packet_context on every edge
    text = replace_once(text, r"\n\s*context_valid <= 1'b0;", "")
    text = replace_once(text, r"\n\s*context_valid <= packet_context;", "")
    return replace_once(text, r"\n([ \t]*)// payload tagging",
                        r"\n\1always_ff @(posedge clk) begin\n\1  context_valid <= packet_context;\n\1end\n\n\1// payload tagging")


def context_flags_unreset(text):
    # not drawn: context_has_rate off the reset as well, a change that the unit proof must find
    return replace_once(
        text,
        r"always_ff @\(posedge clk or negedge rst_n\) begin\n\s*if \(!rst_n\) begin\n"
        r"\s*context_valid <= 1'b0;\n\s*context_has_rate <= 1'b0;\n\s*end else begin\n"
        r"(\s*context_valid <= packet_context;\n\s*if \(packet_context\) begin\n\s*context_has_rate <= rate_present;\n\s*end)\n"
        r"\s*end\n",
        r"always_ff @(posedge clk) begin\n\1\n")


def ring_data_bit0_inverted(text):
    # bit 0 of the data that the ring passes on inverted, a change seen at ring_data_out
    return replace_once(
        text,
        re.escape("ring_data_out <= frame_lost ? 8'h00 : ring_data_in;"),
        "ring_data_out <= (frame_lost ? 8'h00 : ring_data_in) ^ 8'h01;")


# Numbers are those of the eight-stream configuration's draw. The six-stream draw has 15, 24 and
# 99 as 16, 25 and 98, and 0 and 18 as they are. Named ones are not drawn.
MUTANTS = {
    "0": ("rtl/timestamp_mapper.sv", epoch_seconds_bit6_inverted),
    "15": ("rtl/message_crossing.sv", request_sync_unreset),
    "18": ("rtl/message_crossing.sv", destination_valid_low),
    "24": ("rtl/epoch_scheduler.sv", threshold_sum_bit0_low),
    "99": ("rtl/ingress_parser.sv", context_valid_unreset),
    "99-bad": ("rtl/ingress_parser.sv", context_flags_unreset),
    "now_ticks": ("rtl/time_crossing.sv", now_ticks_every_cycle),
    "ring": ("rtl/register_ring.sv", ring_data_bit0_inverted),
}


def replace_once(text, pattern, replacement):
    changed, count = re.subn(pattern, replacement, text)
    if count != 1:
        raise SystemExit(f"write_mutant: '{pattern}' matches {count} times, not once")
    return changed


def main():
    if len(sys.argv) not in (3, 4) or sys.argv[1] not in MUTANTS:
        print(f"usage: write_mutant.py NAME FOLDER [DESIGN_JSON], NAME one of {', '.join(MUTANTS)}")
        return 2
    name = sys.argv[1]
    folder = Path(sys.argv[2]).resolve()
    design = sys.argv[3] if len(sys.argv) == 4 else "design_s8.json"
    source, change = MUTANTS[name]

    original = (ROOT / source).read_text()
    mutated = change(original)
    if mutated == original:
        raise SystemExit(f"write_mutant: mutant {name} leaves {source} unchanged")

    folder.mkdir(parents=True, exist_ok=True)
    target = folder / Path(source).name
    target.write_text(mutated)

    files = json.loads((ROOT / design).read_text())["files"]
    if source not in files:
        raise SystemExit(f"write_mutant: {source} is not a design file")
    listed = [str(target) if name == source else str(ROOT / name) for name in files]
    (folder / "files.txt").write_text(" ".join(listed) + "\n")
    print(f"mutant {name}: {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
