import json
import re
import sys

# Usage: bench_runs.py DESIGN_JSON names | plusargs NAME | top | files
# A run is named after its first test and its other plusargs, with every character other than a
# letter or a digit made an underscore: "+test=stalls +seed=1" is stalls_seed_1, and
# "+test=resets,reset_access" is resets.
bench = json.load(open(sys.argv[1]))["bench"]
runs = {re.sub(r"[^A-Za-z0-9]+", "_", re.sub(r"\+test=([^ ,]*)[^ ]*", r"\1", plusargs)).strip("_"): plusargs
        for plusargs in bench["plusargs"]}
if len(runs) != len(bench["plusargs"]):
    sys.exit("two runs of the bench share a name")
if sys.argv[2] == "names":
    print(" ".join(runs))
elif sys.argv[2] == "plusargs":
    print(runs[sys.argv[3]])
elif sys.argv[2] == "top":
    print(bench["top"])
elif sys.argv[2] == "files":
    print(" ".join(bench["files"]))
else:
    sys.exit(f"unknown query {sys.argv[2]}")
