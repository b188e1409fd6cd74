"""Reads flow/settings.tcl, which holds plain `set name value` lines."""

import re
from pathlib import Path


def read_settings(path=Path(__file__).with_name("settings.tcl")):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if not match:
            continue
        name, value = match.groups()
        if value.startswith("{"):
            settings[name] = value.strip("{}").split()
        else:
            try:
                settings[name] = int(value)
            except ValueError:
                try:
                    settings[name] = float(value)
                except ValueError:
                    settings[name] = value
    return settings
