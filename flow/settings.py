"""Reads flow/settings.tcl, which holds plain `set name value` lines, and
the speed grade's own settings after it."""

import os
import re
from pathlib import Path


def read_settings(path=None):
    if path is None:
        settings = read_settings(Path(__file__).with_name("settings.tcl"))
        if os.environ.get("GRADE_SETTINGS"):
            settings.update(read_settings(os.environ["GRADE_SETTINGS"]))
        return settings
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
