import sys
from pathlib import Path

# Usage: mutate.py FILE TEXT REPLACEMENT [TEXT REPLACEMENT ...]
# Each TEXT must stand in the file exactly once, so that a change of the RTL can never leave a
# self-test running on an unchanged copy.
path = Path(sys.argv[1])
pairs = sys.argv[2:]
if not pairs or len(pairs) % 2:
    sys.exit("mutate.py FILE TEXT REPLACEMENT [TEXT REPLACEMENT ...]")
text = path.read_text()
for old, new in zip(pairs[0::2], pairs[1::2]):
    count = text.count(old)
    if count != 1:
        sys.exit(f"{path} holds '{old}' {count} times, not once")
    text = text.replace(old, new)
path.write_text(text)
