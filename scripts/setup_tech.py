#!/usr/bin/env python3
# ASAP7 technology set-up

import argparse
import concurrent.futures
import fnmatch
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

AGING_SCALE = 1.06
SCALED_GROUPS = {"cell_rise", "cell_fall", "rise_transition", "fall_transition"}
CORNERS = ["SS", "TT", "FF"]
VTS = ["LVT", "RVT", "SLVT"]
FAMILIES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
MACROS = ["fakeram_256x64", "fakeram7_64x256"]

# ABC gets LVT alone. It sees equal areas for LVT and RVT and then picks
# RVT freely, which cost 160 ps on a max* test stage. RVT and SLVT are left
# to timing repair, so that the SLVT share stays under the specification's cap.
ABC_VTS = ["LVT"]
ABC_FAMILIES = ["AO", "INVBUF", "OA", "SIMPLE"]
ABC_DONT_USE = ["*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*", "TIEHI*", "TIELO*", "FAx1*"]
ABC_DROPPED_GROUPS = {"internal_power", "leakage_power"}

TOKEN = re.compile(r'/\*.*?\*/|"[^"]*"|[{};]|([A-Za-z_][\w.]*)\s*\(', re.S)
LIBRARY_HEADER = re.compile(r"^library\s*\(\s*([^)\s]+)\s*\)\s*\{", re.M)
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


def log(message):
    print(f"setup_tech: {message}", flush=True)


def sha256(data):
    return hashlib.sha256(data).hexdigest()


def read_text(path):
    raw = path.read_bytes()
    if path.suffix == ".gz":
        raw = gzip.decompress(raw)
    return raw.decode("ascii")


def kit_lib(kit, family, vt, corner):
    name = f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_{FAMILIES[family]}.lib"
    plain = kit / "lib" / "NLDM" / name
    zipped = plain.with_name(name + ".gz")
    for path in (plain, zipped):
        if path.is_file():
            return path
    raise SystemExit(f"setup_tech: kit Liberty missing: {plain}[.gz]")


def write_if_changed(path, data):
    """Keep the old file, and its date, when the content is the same."""
    path.parent.mkdir(parents=True, exist_ok=True)
    if path.is_file() and path.read_bytes() == data:
        return False
    handle, temporary = tempfile.mkstemp(dir=path.parent, prefix=".tmp_")
    with os.fdopen(handle, "wb") as stream:
        stream.write(data)
    os.chmod(temporary, 0o644)
    os.replace(temporary, path)
    return True


def walk_groups(text):
    """Yield (name, depth, header_start, body_end) for every group, innermost first."""
    stack = []
    pending = None
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token[0] in '/"':
            continue
        if token == "{":
            stack.append(pending or (None, match.start()))
            pending = None
        elif token == "}":
            if not stack:
                raise ValueError(f"unbalanced '}}' at offset {match.start()}")
            name, start = stack.pop()
            yield name, len(stack), start, match.end()
        elif token == ";":
            pending = None
        else:
            pending = (match.group(1), match.start())
    if stack:
        raise ValueError(f"group '{stack[-1][0]}' is never closed")


def scale_tables(text, scale):
    """Scale every values() inside a delay or transition group; return text and table count."""
    pieces = []
    last = 0
    stack = []
    pending = None
    in_values = False
    tables = 0
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*"):
            continue
        if token[0] == '"':
            if in_values:
                numbers = []
                for field in token[1:-1].split(","):
                    field = field.strip()
                    if not NUMBER.match(field):
                        raise ValueError(f"unparsed table value '{field}' at offset {match.start()}")
                    numbers.append(f"{float(field) * scale:.7g}")
                pieces.append(text[last:match.start()])
                pieces.append('"' + ", ".join(numbers) + '"')
                last = match.end()
            continue
        if token == "{":
            stack.append(pending)
            pending = None
            in_values = False
        elif token == "}":
            if not stack:
                raise ValueError(f"unbalanced '}}' at offset {match.start()}")
            stack.pop()
            in_values = False
        elif token == ";":
            pending = None
            in_values = False
        else:
            pending = match.group(1)
            if pending == "values" and stack and stack[-1] in SCALED_GROUPS:
                in_values = True
                tables += 1
    if stack:
        raise ValueError(f"group '{stack[-1]}' is never closed")
    pieces.append(text[last:])
    return "".join(pieces), tables


def first_table(text, group):
    """The numbers of the first values() row inside the first group of this name."""
    match = re.search(rf"\b{group}\s*\([^)]*\)\s*\{{[^}}]*?values\s*\(\s*\\?\s*\"([^\"]*)\"", text, re.S)
    if not match:
        raise ValueError(f"no {group} table found")
    return [float(field) for field in match.group(1).split(",")]


def age_one(job):
    source, target = job
    text = read_text(source)
    header = LIBRARY_HEADER.search(text)
    if not header:
        raise ValueError(f"{source.name}: no library header")
    library = header.group(1) + "_aged"
    note = f"\n  /* SS view aged: cell_rise, cell_fall, rise_transition and fall_transition tables x {AGING_SCALE} */"
    text = text[:header.start()] + f"library ({library}) {{" + note + text[header.end():]

    try:
        expected = sum(1 for name, _, _, _ in walk_groups(text) if name in SCALED_GROUPS)
        aged, tables = scale_tables(text, AGING_SCALE)
    except ValueError as error:
        raise ValueError(f"{source.name}: {error}")
    if tables != expected or tables == 0:
        raise ValueError(f"{source}: scaled {tables} tables of {expected}")

    for group in ("cell_rise", "rise_transition"):
        before = first_table(text, group)
        after = first_table(aged, group)
        ratios = [b / a for a, b in zip(before, after) if a != 0.0]
        if not ratios or any(abs(ratio - AGING_SCALE) > 1e-5 for ratio in ratios):
            raise ValueError(f"{source}: {group} sample not scaled by {AGING_SCALE}: {before[:3]} -> {after[:3]}")

    changed = write_if_changed(target, aged.encode("ascii"))
    return {
        "source": str(source),
        "source_sha256": sha256(source.read_bytes()),
        "library": library,
        "tables": tables,
        "sample": {"before": first_table(text, "cell_rise")[0], "after": first_table(aged, "cell_rise")[0]},
        "changed": changed,
    }


def abc_library(aged_files, target):
    """One Liberty for ABC: LVT and RVT logic cells, dont-use and power groups taken out."""
    header = None
    templates = {}
    cells = []
    kept = 0
    for path in aged_files:
        text = path.read_text()
        groups = list(walk_groups(text))
        library_start = next(start for name, depth, start, _ in groups if depth == 0)
        top_level = [(name, start, end) for name, depth, start, end in groups if depth == 1]
        first_cell = min(start for name, start, _ in top_level if name == "cell")
        if header is None:
            header = text[:first_cell]
        for name, start, end in top_level:
            if name in ("lu_table_template", "power_lut_template"):
                templates.setdefault(text[start:end].split("{")[0], text[start:end])
        for name, start, end in sorted(top_level, key=lambda group: group[1]):
            if name != "cell":
                continue
            cell = re.match(r"cell\s*\(\s*([^)\s]+)", text[start:end]).group(1)
            if any(fnmatch.fnmatchcase(cell, pattern) for pattern in ABC_DONT_USE):
                continue
            dropped = [(s, e) for n, d, s, e in groups if d >= 2 and s > start and e < end and n in ABC_DROPPED_GROUPS]
            body = []
            cursor = start
            for s, e in sorted(dropped):
                if s < cursor:
                    continue
                body.append(text[cursor:s])
                cursor = e
            body.append(text[cursor:end])
            cells.append("".join(body))
            kept += 1

    first_templates = set(re.findall(r"^\s*((?:lu_table_template|power_lut_template)\s*\([^)]*\))", header, re.M))
    extra = [body for key, body in templates.items() if re.sub(r"\s+", " ", key.strip()) not in
             {re.sub(r"\s+", " ", name) for name in first_templates}]
    header = LIBRARY_HEADER.sub("library (asap7sc7p5t_abc_SS_aged) {", header, count=1)
    text = header + "".join("  " + body + "\n" for body in extra) + "\n".join("  " + cell for cell in cells) + "\n}\n"
    list(walk_groups(text))
    write_if_changed(target, text.encode("ascii"))
    return kept


def sta_check(files, cells):
    script = "".join(f"read_liberty {path}\n" for path in files)
    for cell in cells:
        script += f"if {{[llength [get_lib_cells */{cell}]] == 0}} {{ puts \"MISSING {cell}\"; exit 1 }}\n"
    script += "puts STA_READ_OK\nexit 0\n"
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as stream:
        stream.write(script)
        name = stream.name
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", name],
                                capture_output=True, text=True, timeout=900)
    finally:
        os.unlink(name)
    output = result.stdout + result.stderr
    # Warning 1212 (timing group from an output pin) is in the kit's own views
    # and the platform suppresses it. Any other message fails the read-back.
    errors = [line for line in output.splitlines()
              if re.search(r"\b(Error|error|Warning)\b", line) and not line.startswith("Warning 1212")]
    if result.returncode != 0 or "STA_READ_OK" not in output or errors:
        sys.stderr.write("\n".join(errors[:20] or output.splitlines()[-20:]) + "\n")
        raise SystemExit("setup_tech: OpenSTA could not read the written Liberty")


def main():
    parser = argparse.ArgumentParser(description="Derive the aged and fresh ASAP7 views for SCONE-SDM.")
    parser.add_argument("--kit", default=None, help="ASAP7 platform folder (default $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--out", default="build/tech")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--no-sta", action="store_true", help="skip the OpenSTA read-back")
    args = parser.parse_args()

    if args.kit:
        kit = Path(args.kit)
    elif os.environ.get("FLOW_HOME"):
        kit = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    else:
        raise SystemExit("setup_tech: FLOW_HOME is not set and --kit is not given")
    kit = kit.resolve()
    out = Path(args.out)
    jobs = max(1, min(args.jobs, 4))

    # Age the SS views
    aged_dir = out / "lib" / "SS_aged"
    work = []
    for family in FAMILIES:
        for vt in VTS:
            target = aged_dir / f"asap7sc7p5t_{family}_{vt}_SS_aged.lib"
            work.append((kit_lib(kit, family, vt, "SS"), target))
    log(f"ageing {len(work)} SS Liberty files by {AGING_SCALE} with {jobs} workers")
    with concurrent.futures.ProcessPoolExecutor(max_workers=jobs) as pool:
        try:
            results = list(pool.map(age_one, work))
        except ValueError as error:
            raise SystemExit(f"setup_tech: {error}")
    aged = {}
    for (source, target), result in zip(work, results):
        aged[target.name] = result
        state = "written" if result["changed"] else "unchanged"
        log(f"{target.name}: {result['tables']} tables, sample {result['sample']['before']} -> "
            f"{result['sample']['after']}, {state}")
    stale = set(path.name for path in aged_dir.glob("*.lib")) - set(aged)
    for name in stale:
        (aged_dir / name).unlink()

    # Build the ABC copy
    abc_sources = [aged_dir / f"asap7sc7p5t_{family}_{vt}_SS_aged.lib" for vt in ABC_VTS for family in ABC_FAMILIES]
    abc_target = out / "lib" / "synth" / "asap7sc7p5t_abc_SS_aged.lib"
    try:
        abc_cells = abc_library(abc_sources, abc_target)
    except ValueError as error:
        raise SystemExit(f"setup_tech: {abc_target.name}: {error}")
    log(f"{abc_target.name}: {abc_cells} cells for ABC")

    # List every corner
    macro_libs = []
    macro_lefs = []
    for macro in MACROS:
        for path in (kit / "lib" / "NLDM" / f"{macro}.lib", kit / "lef" / f"{macro}.lef"):
            if not path.is_file():
                raise SystemExit(f"setup_tech: macro view missing: {path}")
        macro_libs.append(str(kit / "lib" / "NLDM" / f"{macro}.lib"))
        macro_lefs.append(str(kit / "lef" / f"{macro}.lef"))
    corners = {"SS_aged": [str(aged_dir.resolve() / name) for name in sorted(aged)]}
    for corner in CORNERS:
        corners[corner] = [str(kit_lib(kit, family, vt, corner)) for family in FAMILIES for vt in VTS]
    tech_lef = kit / "lef" / "asap7_tech_1x_201209.lef"
    cell_lefs = [kit / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("L", "R", "SL")]
    for path in [tech_lef, *cell_lefs]:
        if not path.is_file():
            raise SystemExit(f"setup_tech: LEF missing: {path}")

    # Read everything back
    if not args.no_sta:
        log("reading the SS_aged views and macros back in OpenSTA")
        sta_check(corners["SS_aged"] + macro_libs,
                  ["DFFHQNx1_ASAP7_75t_L", "ICGx1_ASAP7_75t_R", "DFFASRHQNx1_ASAP7_75t_R",
                   "BUFx2_ASAP7_75t_R", "fakeram_256x64", "fakeram7_64x256"])
        log("reading the ABC copy back in OpenSTA")
        sta_check([str(abc_target)], ["BUFx2_ASAP7_75t_L", "NAND2x1_ASAP7_75t_L"])

    # Write the lists
    tcl = ["# ASAP7 views for SCONE-SDM"]
    make = ["# ASAP7 views for SCONE-SDM"]
    for corner, files in corners.items():
        tcl.append(f"set tech_libs({corner}) [list \\\n    " + " \\\n    ".join(files) + "]")
        make.append(f"TECH_LIBS_{corner} := " + " ".join(files))
    tcl.append("set tech_macro_libs [list " + " ".join(macro_libs) + "]")
    tcl.append("set tech_macro_lefs [list " + " ".join(macro_lefs) + "]")
    tcl.append(f"set tech_lef {tech_lef}")
    tcl.append("set tech_cell_lefs [list " + " ".join(str(path) for path in cell_lefs) + "]")
    tcl.append(f"set tech_abc_lib {abc_target.resolve()}")
    make.append("TECH_MACRO_LIBS := " + " ".join(macro_libs))
    make.append("TECH_MACRO_LEFS := " + " ".join(macro_lefs))
    make.append(f"TECH_LEF := {tech_lef}")
    make.append("TECH_CELL_LEFS := " + " ".join(str(path) for path in cell_lefs))
    make.append(f"TECH_ABC_LIB := {abc_target.resolve()}")
    write_if_changed(out / "libs.tcl", ("\n".join(tcl) + "\n").encode())
    write_if_changed(out / "libs.mk", ("\n".join(make) + "\n").encode())

    # Write the manifest
    outputs = {}
    for path in sorted(out.rglob("*")):
        if path.is_file() and path.name != "manifest.json" and not path.name.startswith("."):
            outputs[str(path.relative_to(out))] = sha256(path.read_bytes())
    manifest = {
        "aging_scale": AGING_SCALE,
        "scaled_groups": sorted(SCALED_GROUPS),
        "script_sha256": sha256(Path(__file__).read_bytes()),
        "kit": str(kit),
        "aged": {name: {key: value for key, value in entry.items() if key != "changed"}
                 for name, entry in sorted(aged.items())},
        "abc": {"file": str(abc_target.relative_to(out)), "cells": abc_cells, "vts": ABC_VTS,
                "dont_use": ABC_DONT_USE},
        "corners": corners,
        "macros": {"libs": macro_libs, "lefs": macro_lefs, "view": "typical only"},
        "outputs": outputs,
    }
    write_if_changed(out / "manifest.json", (json.dumps(manifest, indent=2) + "\n").encode())
    log(f"done: {len(outputs)} files in {out}")


if __name__ == "__main__":
    main()
