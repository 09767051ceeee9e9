#!/usr/bin/env python3
"""Read the closing stage's last timing of its result from its log.

Exit 0 when the result has a hold, slew or capacitance violation on the stage's
own extraction, 1 when it has none, and 2 when the log has no such line.
"""

import re
import sys

LINE = re.compile(r"^Closing: after hold (-?[0-9.]+) ps on (\d+) endpoints, setup (-?[0-9.]+) ps, "
                  r"(\d+) slew and (\d+) capacitance violations$")


def main():
    if len(sys.argv) != 2:
        print("usage: close_after.py LOG")
        return 2
    found = None
    try:
        with open(sys.argv[1], errors="replace") as handle:
            for line in handle:
                match = LINE.match(line.strip())
                if match:
                    found = match
    except OSError as error:
        print(f"FAIL: cannot read {sys.argv[1]}: {error}")
        return 2
    if found is None:
        print(f"FAIL: no 'Closing: after' line in {sys.argv[1]}")
        return 2
    hold_endpoints, slews, capacitances = (int(found.group(i)) for i in (2, 4, 5))
    print(f"close: after the stage, {hold_endpoints} hold endpoints, {slews} slew and "
          f"{capacitances} capacitance violations")
    return 0 if hold_endpoints + slews + capacitances > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
