#!/usr/bin/env python3
"""Print the port bits that a sign-off configuration allows to be constant or unread."""
import sys
import tomllib

with open(sys.argv[1], "rb") as file:
    config = tomllib.load(file)

for entry in config.get("allow", []):
    if entry["what"] in ("constant_output", "unread_input"):
        for name in entry["names"]:
            print(name)
