#!/usr/bin/env python3
"""Table of the restart run's stop and restart events, from its bench log."""

import argparse
import pathlib
import re
import sys
import textwrap

EVENT = re.compile(
    r"RESTART_EVENT (?P<number>\d+) kind=(?P<kind>loss|gate|slip) channels=(?P<channels>\d+(?:,\d+)*)"
    r" stop_edge=(?P<stop>\d+) restart_edge=(?P<restart>\d+(?:,\d+)*)"
    r" lost=(?P<lost>\d+) duplicated=(?P<duplicated>\d+)"
    r" stamp_error_periods=(?P<errors>[+-]\d+\.\d+(?:,[+-]\d+\.\d+)*)$")
FIGURE = re.compile(r"FIGURE (restart_\w+) (\S+)$")

FIGURES = ["restart_events", "restart_loss_events", "restart_gate_events", "restart_slip_events",
           "restart_lost_packets", "restart_duplicate_packets", "restart_stamp_error_periods"]


def fail(message):
    sys.exit(f"restart_table: {message}")


def read_log(path):
    events = []
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if line.startswith("RESTART_EVENT"):
            match = EVENT.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed event line: {line}")
            event = match.groupdict()
            event["channels"] = event["channels"].split(",")
            event["restart"] = event["restart"].split(",")
            event["errors"] = [float(value) for value in event["errors"].split(",")]
            if not len(event["channels"]) == len(event["restart"]) == len(event["errors"]):
                fail(f"{path}:{number}: channel, restart edge and stamp error lists differ in length")
            events.append(event)
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    return events, figures


def check(events, figures):
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        fail("no FIGURE line for " + ", ".join(missing))

    # restart_events counts the losses and gate stops, the slip has its own figure
    kinds = {kind: sum(event["kind"] == kind for event in events) for kind in ("loss", "gate", "slip")}
    counted = kinds["loss"] + kinds["gate"]
    if counted != figures["restart_events"]:
        fail(f"{counted} loss and gate event lines, FIGURE restart_events is {figures['restart_events']:g}")
    for kind, count in kinds.items():
        if count != figures[f"restart_{kind}_events"]:
            fail(f"{count} {kind} event lines, FIGURE restart_{kind}_events is "
                 f"{figures[f'restart_{kind}_events']:g}")
    numbers = [int(event["number"]) for event in events]
    if numbers != list(range(1, len(events) + 1)):
        fail(f"event numbers {numbers} do not run from 1 in order")

    lost = sum(int(event["lost"]) for event in events)
    duplicated = sum(int(event["duplicated"]) for event in events)
    if lost != figures["restart_lost_packets"]:
        fail(f"events lose {lost} packets, FIGURE restart_lost_packets is {figures['restart_lost_packets']:g}")
    if duplicated != figures["restart_duplicate_packets"]:
        fail(f"events duplicate {duplicated} packets, FIGURE restart_duplicate_packets is "
             f"{figures['restart_duplicate_packets']:g}")

    # The figure is the worst first stamp of every start in the run, the first one at bring-up too
    worst = max((abs(error) for event in events for error in event["errors"]), default=0.0)
    if worst > figures["restart_stamp_error_periods"] + 0.0005:
        fail(f"worst event stamp error {worst:.3f} periods, FIGURE restart_stamp_error_periods is "
             f"{figures['restart_stamp_error_periods']:.3f}")
    return kinds, lost, duplicated, worst


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    return [rule, line(rows[0]), rule] + [line(row) for row in rows[1:]] + [rule]


def write_document(path, log, run, events, kinds, lost, duplicated, worst):
    rows = [["Event", "Kind", "Channels", "Stop edge", "Restart edge", "Lost", "Duplicated",
             "Stamp error (periods)"]]
    for event in events:
        rows.append([event["number"], event["kind"], ", ".join(event["channels"]), event["stop"],
                     ", ".join(event["restart"]), event["lost"], event["duplicated"],
                     ", ".join(f"{error:+.3f}" for error in event["errors"])])
    rows.append(["Total", f"{len(events)} events", "", "", "", f"{lost}", f"{duplicated}", f"{worst:.3f} (worst)"])

    summary = (
        f"These figures come from the bench's restart run in {run}. "
        f"The run stops and restarts the channels {len(events)} times: "
        f"{kinds['loss']} losses of clk_adc, {kinds['gate']} gate stops and {kinds['slip']} slip. "
        "Edges count the clk_adc rising edges from the start of the run, and the restart edge is "
        "the load cycle at which each channel restarts. Lost and duplicated packets are the data "
        "packets of the run that ended, against those that were complete at the stop. The stamp "
        "error is the first sample's stamp less the reference time of its ADC sample, in sample "
        "periods, one value for each channel in the order listed. The run's own figure of the "
        "stamp error also covers the first start after bring-up.")
    text = [
        f".. Generated by scripts/restart_table.py from {log.name}. Do not edit.",
        "",
        "Restart run results",
        "===================",
        "",
    ] + textwrap.wrap(summary, 76) + [""]
    text += table(rows)
    path.write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", type=pathlib.Path, help="log of the bench's +test=restart run")
    parser.add_argument("--run", required=True, help="the run and commit that made the log, as the text names them")
    parser.add_argument("--output", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parent.parent / "doc" / "restart_results.rst")
    arguments = parser.parse_args()

    if not arguments.log.is_file():
        fail(f"no log at {arguments.log}")
    events, figures = read_log(arguments.log)
    kinds, lost, duplicated, worst = check(events, figures)
    write_document(arguments.output, arguments.log, arguments.run, events, kinds, lost, duplicated, worst)
    print(f"restart_table: {len(events)} events, {lost} lost, {duplicated} duplicated, "
          f"worst stamp error {worst:.3f} periods, written to {arguments.output}")


if __name__ == "__main__":
    main()
