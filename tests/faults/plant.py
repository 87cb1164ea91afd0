#!/usr/bin/env python3
"""Plant one fault in a copy: find the drawn line by its text, nearest its old number."""
import sys
from pathlib import Path

from operators import mutate

copy, name, number, op, original = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4], sys.argv[5]
path = Path(copy) / name
if not path.exists():
    sys.exit(f"plant.py: {name} is gone")
lines = path.read_text().splitlines(keepends=True)
matches = [i for i, text in enumerate(lines) if text.strip() == original]
if not matches:
    sys.exit(f"plant.py: line '{original}' no longer in {name}")
index = min(matches, key=lambda i: abs(i + 1 - number))
faulty = mutate(lines[index].rstrip("\n"), op)
if faulty is None or faulty == lines[index].rstrip("\n"):
    sys.exit(f"plant.py: {op} does not apply to {name}:{index + 1}")
lines[index] = faulty + "\n"
path.write_text("".join(lines))
print(f"planted {op} at {name}:{index + 1}")
