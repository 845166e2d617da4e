#!/usr/bin/env python3
# ============================================================================
# check_eco_counts.py
# ECO round change counts against the round limits
# ============================================================================

import math
import sys

TOUCH_SHARE = 0.05
ADD_SHARE = 0.01
COUNTS = ("instances", "added", "removed", "resized", "vt_swapped", "moved",
          "touched", "nets_rerouted", "frozen_changed")


def read_record(path):
    record = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[0]:
                raise ValueError(f"{path}:{number}: unparsed line {line.rstrip()!r}")
            record[fields[0]] = fields[1]
    return record


def check(path):
    try:
        record = read_record(path)
    except (OSError, ValueError) as error:
        return [f"FAIL eco_counts: {error}"]

    failures = []
    values = {}
    for key in COUNTS:
        text = record.get(key)
        if text is None:
            failures.append(f"FAIL eco_counts {path}: no {key}")
        elif not text.isdigit():
            failures.append(f"FAIL eco_counts {path}: {key} is not a count ({text!r})")
        else:
            values[key] = int(text)
    if failures:
        return failures

    # Limits from the level's instances at the start of the round
    round_name = record.get("round", "?")
    touch_limit = math.floor(TOUCH_SHARE * values["instances"])
    add_limit = math.floor(ADD_SHARE * values["instances"])
    single = max(values[key] for key in ("added", "removed", "resized", "vt_swapped", "moved"))

    if values["touched"] < single:
        failures.append(f"FAIL eco_counts round {round_name}: {values['touched']} touched "
                        f"is fewer than one kind of change ({single})")
    if values["touched"] > touch_limit:
        failures.append(f"FAIL eco_counts round {round_name}: touched {values['touched']} "
                        f"over {touch_limit} (5% of {values['instances']})")
    if values["added"] > add_limit:
        failures.append(f"FAIL eco_counts round {round_name}: added {values['added']} "
                        f"over {add_limit} (1% of {values['instances']})")
    if values["frozen_changed"]:
        failures.append(f"FAIL eco_counts round {round_name}: {values['frozen_changed']} frozen cells changed")
    if failures:
        return failures

    return [f"PASS eco_counts round {round_name}: touched {values['touched']} of {touch_limit}, "
            f"added {values['added']} of {add_limit}, resized {values['resized']}, "
            f"Vt swapped {values['vt_swapped']}, moved {values['moved']}, removed {values['removed']}, "
            f"nets rerouted {values['nets_rerouted']}"]


def main(paths):
    if not paths:
        print("FAIL eco_counts: no round record given")
        return 1
    status = 0
    for path in paths:
        for line in check(path):
            print(line)
            if line.startswith("FAIL"):
                status = 1
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
