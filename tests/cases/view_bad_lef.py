#!/usr/bin/env python3
"""Writes a copy of a LEF abstract with one pin taken out."""
import re
import sys
from pathlib import Path

source, target, pin = sys.argv[1:4]
text = Path(source).read_text()
pattern = rf"  PIN {re.escape(pin)}\n.*?  END {re.escape(pin)}\n"
bad, count = re.subn(pattern, "", text, count=1, flags=re.S)
if count != 1:
    raise SystemExit(f"no pin {pin} in {source}")
Path(target).parent.mkdir(parents=True, exist_ok=True)
Path(target).write_text(bad)
