import argparse
import hashlib
import json
import os
import sys
import tomllib

parser = argparse.ArgumentParser(description="the tile views that each stage of the top read, against sign-off's")
parser.add_argument("--config", required=True)
parser.add_argument("--build", required=True)
parser.add_argument("--records", nargs="+", required=True)
parser.add_argument("--synthesis", required=True, help="checksum list written beside the synthesized netlist")
arguments = parser.parse_args()


def fail(text):
    print(f"tile views check fails: {text}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


with open(arguments.config, "rb") as stream:
    config = tomllib.load(stream)
tiles = [macro for macro in config.get("macro", []) if macro.get("name") == "mxu_tile"]
if len(tiles) != 1:
    fail(f"{arguments.config} names mxu_tile {len(tiles)} times")
tile = tiles[0]
named = {"lef": tile.get("lef")}
for corner, view in (("SS", "slow"), ("TT", "typical"), ("FF", "fast")):
    named[corner] = tile.get("lib", {}).get(view)
expected = {}
for kind, path in named.items():
    if not path:
        fail(f"{arguments.config} names no {kind} view of mxu_tile")
    path = path.replace("$build", arguments.build)
    if not os.path.exists(path):
        fail(f"{path}, which sign-off reads for mxu_tile, is missing")
    expected[kind] = (path, sha256(path))


def kind_of(path):
    name = os.path.basename(path)
    if name == "mxu_tile.lef":
        return "lef"
    for corner in ("SS", "TT", "FF"):
        if name == f"mxu_tile.{corner}.lib":
            return corner
    return None


# every tile view that a stage read, by checksum
rows = []
problems = []
for record_path in arguments.records:
    with open(record_path) as stream:
        record = json.load(stream)
    stage = os.path.basename(record_path).removesuffix(".record.json")
    seen = {}
    for entry in record.get("inputs", []):
        if "mxu_tile" not in os.path.basename(entry.get("path", "")):
            continue
        kind = kind_of(entry["path"])
        if kind is None:
            problems.append(f"{stage} reads {entry['path']}, which is no view that sign-off names")
            continue
        seen[kind] = entry
        if entry.get("sha256") != expected[kind][1]:
            problems.append(f"{stage} reads {entry['path']} ({entry.get('sha256', 'no checksum')[:12]}), "
                            f"not sign-off's {expected[kind][0]} ({expected[kind][1][:12]})")
    has_liberty = any(entry.get("role") == "liberty" for entry in record.get("inputs", []))
    if has_liberty and not any(kind in seen for kind in ("SS", "TT", "FF")):
        problems.append(f"{stage} reads Liberty but no tile view")
    rows.append((stage, " ".join(sorted(seen))))

# synthesis reads the slow view
with open(arguments.synthesis) as stream:
    lines = [line.split() for line in stream if line.strip()]
if len(lines) != 1 or len(lines[0]) != 2:
    fail(f"{arguments.synthesis} holds no single checksum line")
checksum, path = lines[0]
if kind_of(path) != "SS" or checksum != expected["SS"][1]:
    problems.append(f"synthesis reads {path} ({checksum[:12]}), not sign-off's {expected['SS'][0]}")
rows.insert(0, ("synthesis", "SS"))

if not any("lef" in views.split() for _, views in rows):
    problems.append("no stage reads the tile's LEF")
for stage, views in rows:
    print(f"{stage:16s} {views or '-'}")
if problems:
    for problem in problems:
        print(f"FAIL  {problem}")
    fail(f"{len(problems)} stages read other tile views than sign-off")
print(f"tile views check: {len(rows)} stages, every tile view read equals sign-off's by checksum")
