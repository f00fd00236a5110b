import json
import sys
import tomllib
from pathlib import Path

# The sign-off's bench check runs only the design's own bench, so the pin-level bench takes its
# place, with its workload run alone, on the copy of the RTL in the given folder.
folder = Path(sys.argv[1])
config = Path("signoff/fre.toml").read_text()
pins = tomllib.loads(config)["extra_bench"][0]

design = json.loads(Path("design.json").read_text())
design["files"] = [f"{folder}/rtl/*.sv"]
design["bench"]["files"] = pins["files"]
design["bench"]["plusargs"] = [args for args in pins["plusargs"] if "+test=workload" in args.split()]
if len(design["bench"]["plusargs"]) != 1:
    sys.exit("the pin-level bench in signoff/fre.toml has no single workload run")
(folder / "design.json").write_text(json.dumps(design, indent=2) + "\n")

named = 'design = "design.json"'
if config.count(named) != 1:
    sys.exit(f"signoff/fre.toml does not hold the line '{named}' once")
(folder / "fre.toml").write_text(config.replace(named, f'design = "{folder}/design.json"'))
