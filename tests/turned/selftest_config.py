import json
import sys
from pathlib import Path

# The own bench's run that holds the turned board, alone, on the copy of the RTL in the folder
folder = Path(sys.argv[1])
design = json.loads(Path("design.json").read_text())
design["files"] = [f"{folder}/rtl/*.sv"]
runs = [args for args in design["bench"]["plusargs"] if "turned" in args.split("=", 1)[1].split()[0].split(",")]
if len(runs) != 1:
    sys.exit("design.json has no single run with the turned board")
design["bench"]["plusargs"] = runs
(folder / "design.json").write_text(json.dumps(design, indent=2) + "\n")

config = Path("signoff/fre.toml").read_text()
named = 'design = "design.json"'
if config.count(named) != 1:
    sys.exit(f"signoff/fre.toml does not hold the line '{named}' once")
(folder / "fre.toml").write_text(config.replace(named, f'design = "{folder}/design.json"'))
