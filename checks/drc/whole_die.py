#!/usr/bin/env python3
import argparse
import collections
import hashlib
import html
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import tomllib
import traceback
import xml.etree.ElementTree as ElementTree
from pathlib import Path

sys.dont_write_bytecode = True

ROOT = Path(__file__).resolve().parents[2]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
DECK = PLATFORM / "drc" / "asap7.lydrc"
STOCK = Path("checks/drc/stock_rules.toml")
THREADS = 4
TILE_UM = 20

# kit libraries of 7.5-track cells, and the ones that the block places
FAMILIES = ("L", "SL", "R", "SRAM")
SAMPLED_FAMILIES = ("L", "SL")
TECH_LEF = PLATFORM / "lef" / "asap7_tech_1x_201209.lef"
TECH_TEMPLATE = PLATFORM / "KLayout" / "asap7.lyt"
STREAM_SCRIPT = FLOW_HOME / "util" / "def2stream.py"
TECH_SCRIPT = FLOW_HOME / "util" / "generate_klayout_tech.py"

# cell sampler
# Cells stand alone, so nothing of a neighbour reaches them. Taps follow the
# floorplan's rule (TAPCELL_ASAP7_75t_L, 25 um), because without them the
# latch-up rule flags every device of the sampler.
SAMPLER_TOP = "cell_sampler"
SAMPLER_GAP_UM = 5.0
SAMPLER_ROW_UM = 100.0
TAP_MASTER = "TAPCELL_ASAP7_75t_L"
TAP_DISTANCE_UM = 25.0
EDGE_UM = 0.001
SAMPLER_LAYOUT = (f"rows of {SAMPLER_ROW_UM:.0f} um, {SAMPLER_GAP_UM:.0f} um or more between cells "
                  f"and rows, {TAP_MASTER} every {TAP_DISTANCE_UM:.0f} um, markers that reach "
                  f"a cell outline dropped")

# GATE.AUX.2 sizes every gate 1 mm up and down and ACTIVE.AUX.3 looks for
# notches up to 1 mm wide. Tiled, that range becomes the tile border, so every
# tile reads the whole die, and on the block neither rule finished in seven
# minutes. Flat, they take about two minutes together, so they run in a pass of
# their own.
FLAT_RULES = {
    "GATE.AUX.2": "its 1 mm vertical sizing makes every tile read every gate of the die",
    "ACTIVE.AUX.3": "its 1 mm notch range makes every tile read every active shape of the die",
}
PASSES = (
    ("main", "tiles", lambda key: key not in FLAT_RULES),
    ("flat", "flat", lambda key: key in FLAT_RULES),
)

# The deck sizes every MOS active by 30 um, keeps the merged regions that touch
# no tap and sizes them back. On the block, the first of its two statements took
# 53 minutes flat and did not finish in 48 minutes in tiles, so each MOS active
# is held to the taps sized by 30 um instead, which takes about two minutes. A
# region that the deck flags has no tap within 30 um of any of its devices, so
# this form flags every device that the deck would.
REWRITES = {
    "ACTIVE.LUP.1": (re.compile(r"^\((.*)\)\.sized\(30\.um\)\.not_interacting\((.*)\)"
                                r"\.size\(-30\.um\)(\.output\(.*)$"),
                     r"(\1).not_interacting((\2).sized(30.um))\3", 2,
                     "runs as a check of each MOS active against the taps sized by 30 um, "
                     "because the deck's merge of the whole die sized by 30 um takes hours"),
}

# planted fault: two M3 wires 10 nm apart, below the 18 nm of M3.S.1. The deck
# drops spacing markers that touch an edge of 36 nm or less, so both wires are
# 48 nm wide.
PLANTED_RULE = "M3.S.1"
PLANTED_WIDTH_UM = 0.048
PLANTED_LENGTH_UM = 0.2
PLANTED_GAP_UM = 0.010
PLANTED_CLEARANCE_UM = 0.1
M3 = (30, 0)
M3_NEIGHBOURS = ((25, 0), (30, 0), (35, 0))

OUTPUT = re.compile(r'\.output\("((?:[^"\\]|\\.)*)"\s*(,?)\s*(?:"((?:[^"\\]|\\.)*)")?')
ASSIGNED = re.compile(r"^\(?\s*(\w+)\s*(?:,\s*(\w+)\s*\))?\s*=[^=]")


class CheckError(Exception):
    pass


def shown(path):
    path = Path(path)
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_raw(path):
    with open(path, newline="") as handle:
        return handle.read()


def rule_key(name, description):
    # the deck names M1.S.2 "  " and runs some names into their descriptions,
    # so those rules are known by the name that their description opens with
    text = name.strip()
    if text and " " not in text:
        return text
    text = (text or description or "").split(" : ")[0].strip()
    half = len(text) // 2
    if len(text) % 2 == 0 and text[:half] == text[half:]:
        text = text[:half]
    return text


def deck_rules(line):
    rules = []
    for match in OUTPUT.finditer(line):
        name, comma, description = match.group(1), match.group(2), match.group(3) or ""
        if not comma:
            name, description = name + description, ""
        rules.append((name, rule_key(name, description)))
    return rules


def set_line(lines, text, replacement):
    found = [k for k, line in enumerate(lines) if line.rstrip("\r") == text]
    if len(found) != 1:
        raise CheckError(f"the deck has {len(found)} lines '{text}' where 1 was expected; "
                         f"its run options have changed")
    k = found[0]
    lines[k] = replacement + ("\r" if lines[k].endswith("\r") else "")


def write_pass_deck(deck_text, mode, selected, target):
    lines = deck_text.split("\n")
    plain = [line.rstrip("\r") for line in lines]
    start = plain.index('info("DRC section")') if 'info("DRC section")' in plain else None
    grid = plain.index("if OFFGRID") if "if OFFGRID" in plain else None
    end = plain.index("</text>") if "</text>" in plain else None
    if start is None or grid is None or end is None or not start < grid < end:
        raise CheckError("the deck's sections are not where they were")
    if "OFFGRID = false" not in plain:
        raise CheckError("the deck's grid section is no longer off")

    set_line(lines, "threads(8)", f"threads({THREADS})")
    set_line(lines, "verbose(true)", "verbose(true); profile(12)")
    if mode == "tiles":
        set_line(lines, "tiles(1000.um)", f"tiles({TILE_UM}.um)")
        set_line(lines, "deep", "# deep")
    else:
        set_line(lines, "tiles(1000.um)", "# tiles(1000.um)")
        set_line(lines, "tile_borders(1.um)", "# tile_borders(1.um)")
        set_line(lines, "deep", "flat")

    names = {}
    assigned = set()
    kept_body = []
    rewritten = {key: 0 for key in REWRITES}
    for k in range(start + 1, grid):
        text = plain[k]
        if text.lstrip().startswith("#"):
            continue
        match = ASSIGNED.match(text)
        if match:
            assigned.update(name for name in match.groups() if name)
        rules = deck_rules(text)
        if not rules:
            continue
        keys = {key for _, key in rules}
        if all(selected(key) for key in keys):
            for key in keys & set(REWRITES):
                pattern, replacement, _, _ = REWRITES[key]
                changed, count = pattern.subn(replacement, text)
                if count != 1:
                    raise CheckError(f"deck line {k + 1} of {key} is not in the form that the check rewrites")
                lines[k] = changed + ("\r" if lines[k].endswith("\r") else "")
                rewritten[key] += 1
            names.update(rules)
            kept_body.append(lines[k])
        elif any(selected(key) for key in keys):
            raise CheckError(f"deck line {k + 1} writes rules of two passes")
        else:
            lines[k] = "# " + lines[k]
    for key, (_, _, expected, _) in REWRITES.items():
        if selected(key) and rewritten[key] != expected:
            raise CheckError(f"the deck has {rewritten[key]} lines of {key}, the check rewrites {expected}")

    if mode == "flat":
        # the flat pass keeps only the layers and its own rules
        for line in kept_body:
            used = assigned & set(re.findall(r"\b\w+\b", line))
            if used:
                raise CheckError(f"a flat rule needs the derived layers {', '.join(sorted(used))}")
        lines = lines[:start + 1] + kept_body + lines[end:]

    target.write_text("\n".join(lines), newline="")
    return names


def read_layout(gds):
    try:
        import klayout.db as db
    except ImportError:
        raise CheckError("the klayout Python module is not installed")
    layout = db.Layout()
    try:
        layout.read(str(gds))
    except RuntimeError as error:
        raise CheckError(f"cannot read {gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{gds} has {len(tops)} top cells")
    return db, layout, tops[0]


def plant_fault(gds, target):
    db, layout, top = read_layout(gds)
    scale = 1.0 / layout.dbu
    width = int(round(PLANTED_WIDTH_UM * scale))
    length = int(round(PLANTED_LENGTH_UM * scale))
    gap = int(round(PLANTED_GAP_UM * scale))
    clearance = int(round(PLANTED_CLEARANCE_UM * scale))

    # a place for the pair, clear of M3 and its vias, nearest the die centre
    die = top.bbox().enlarged(-int(scale), -int(scale))
    middle = die.center()
    centre = None
    for half in (5, 20, None):
        window = die if half is None else (die & db.Box(middle, middle).enlarged(int(half * scale)))
        occupied = db.Region()
        for number, datatype in M3_NEIGHBOURS:
            index = layout.find_layer(number, datatype)
            if index is not None:
                occupied.insert(db.Region(top.begin_shapes_rec_touching(index, window)))
        free = db.Region(window) - occupied.sized(clearance)
        centres = free.sized(-((2 * width + gap) // 2 + 1), -(length // 2 + 1), 2)
        if not centres.is_empty():
            polygon = min(centres.each(), key=lambda item: item.bbox().center().sq_distance(middle))
            centre = polygon.bbox().center()
            if not polygon.inside(centre):
                centre = next(polygon.each_point_hull())
            break
    if centre is None:
        raise CheckError("no free place for the planted M3 wires")

    x = centre.x - width - gap // 2
    y = centre.y - length // 2
    left = db.Box(x, y, x + width, y + length)
    right = db.Box(x + width + gap, y, x + 2 * width + gap, y + length)
    layer = layout.layer(*M3)
    top.shapes(layer).insert(left)
    top.shapes(layer).insert(right)
    layout.write(str(target))
    return db.DBox(left.left * layout.dbu, left.bottom * layout.dbu,
                   right.right * layout.dbu, right.top * layout.dbu)


def run_pass(command, log, timeout, env=None):
    with open(log, "w") as handle:
        handle.write(" ".join(str(part) for part in command) + "\n")
        handle.flush()
        process = subprocess.Popen([str(part) for part in command], cwd=ROOT, stdout=handle,
                                   stderr=subprocess.STDOUT, start_new_session=True,
                                   env=None if env is None else {**os.environ, **env})
        try:
            status = process.wait(timeout=max(timeout, 1))
        except subprocess.TimeoutExpired:
            # KLayout does not stop on SIGTERM while a rule is running
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{Path(command[0]).name} timed out after {timeout:.0f} s, see {shown(log)}")
    if status != 0:
        tail = "\n".join(Path(log).read_text(errors="replace").splitlines()[-15:])
        raise CheckError(f"{Path(command[0]).name} exited with {status}, see {shown(log)}\n{tail}")


def run_deck(gds, top_name, work, deck_text, klayout, deadline, label=""):
    checked = set()
    markers = {}
    times = []
    for name, mode, selected in PASSES:
        copy = work / f"{name}.lydrc"
        report = work / f"{name}.lyrdb"
        log = work / f"{name}.log"
        report.unlink(missing_ok=True)
        expected = write_pass_deck(deck_text, mode, selected, copy)
        remaining = deadline - time.time()
        if remaining <= 0:
            raise CheckError(f"no time left for pass {label}{name}")
        pass_started = time.time()
        run_pass([klayout, "-b", "-r", copy, "-rd", f"in_gds={gds}",
                  "-rd", f"report_file={report}"], log, remaining)
        seconds = time.time() - pass_started
        found, pass_markers = read_report(report, top_name)
        missing = set(expected.values()) - found
        if missing:
            raise CheckError(f"pass {label}{name} reported no result for {', '.join(sorted(missing))}")
        checked |= set(expected.values())
        for key, rows in pass_markers.items():
            markers.setdefault(key, []).extend(rows)
        times.append((label + name, mode, len(set(expected.values())), seconds,
                      slowest(log, read_raw(copy))))
    return checked, markers, times


def nanometres(um):
    return int(round(um * 1000))


def family_files(family):
    return (PLATFORM / "lef" / f"asap7sc7p5t_28_{family}_1x_220121a.lef",
            PLATFORM / "gds" / f"asap7sc7p5t_28_{family}_220121a.gds")


def read_kit():
    masters = {}
    site = None
    for family in FAMILIES:
        lef, gds = family_files(family)
        for path in (lef, gds):
            if not path.exists():
                raise CheckError(f"no kit library {path}")
        text = lef.read_text()
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", match.group(2), re.M)
            if size is None:
                raise CheckError(f"{lef.name} gives no size for {match.group(1)}")
            masters[match.group(1)] = (family, float(size.group(1)), float(size.group(2)))
        found = re.search(r"^SITE \S+\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M)
        if found is None:
            raise CheckError(f"{lef.name} has no site")
        site = site or (float(found.group(1)), float(found.group(2)))
    if TAP_MASTER not in masters:
        raise CheckError(f"the kit has no {TAP_MASTER}")
    return masters, site


def stream_files(families):
    files = [TECH_LEF, TECH_TEMPLATE, TECH_SCRIPT, STREAM_SCRIPT]
    for family in families:
        files += family_files(family)
    return files


def read_masters(source, kit):
    if not source.exists():
        raise CheckError(f"no cell source {source}")
    if source.suffix.lower() in (".gds", ".gds2", ".oas"):
        import klayout.db as db
        layout = db.Layout()
        layout.read(str(source))
        return {cell.name for cell in layout.each_cell() if cell.name in kit}
    names = {line.split("#")[0].strip() for line in source.read_text().splitlines()} - {""}
    unknown = sorted(names - set(kit))
    if unknown:
        raise CheckError(f"{shown(source)} names cells that the kit does not have: {', '.join(unknown[:5])}")
    return names


def cell_digest(layout, cell):
    rows = [f"instances {cell.child_instances()}"]
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            text = str(shape.dtext) if shape.is_text() else str(shape.dpolygon)
            rows.append(f"{info.layer}/{info.datatype} {text}")
    return hashlib.sha256("\n".join(sorted(rows)).encode()).hexdigest()


def differing_masters(layout, names, kit):
    import klayout.db as db
    differing = []
    for family in FAMILIES:
        members = [name for name in names if kit[name][0] == family]
        if not members:
            continue
        library = db.Layout()
        library.read(str(family_files(family)[1]))
        for name in members:
            reference = library.cell(name)
            if reference is None:
                raise CheckError(f"{family_files(family)[1].name} has no cell {name}")
            if cell_digest(layout, layout.cell(name)) != cell_digest(library, reference):
                differing.append(name)
    return differing


def sampler_placements(masters, kit, site):
    site_width, row_height = nanometres(site[0]), nanometres(site[1])
    gap = -(-nanometres(SAMPLER_GAP_UM) // site_width) * site_width
    tallest = max(nanometres(kit[name][2]) for name in list(masters) + [TAP_MASTER])
    pitch = -(-(tallest + nanometres(SAMPLER_GAP_UM)) // row_height) * row_height
    tap_width = nanometres(kit[TAP_MASTER][1])
    placements = []
    x = y = tap = None
    for master in masters:
        width = nanometres(kit[master][1])
        if x is None or x + width > nanometres(SAMPLER_ROW_UM):
            y = 0 if y is None else y + pitch
            placements.append(("tap", TAP_MASTER, 0, y))
            tap, x = 0, tap_width + gap
        elif x + width - tap > nanometres(TAP_DISTANCE_UM):
            placements.append(("tap", TAP_MASTER, x, y))
            tap, x = x, x + tap_width + gap
        placements.append(("cell", master, x, y))
        x += width + gap
    return placements, gap


def stream_sampler(masters, kit, site, folder, klayout, deadline):
    families = [family for family in FAMILIES
                if family == kit[TAP_MASTER][0] or any(kit[name][0] == family for name in masters)]
    placements, gap = sampler_placements(masters, kit, site)

    # placement in DEF units of 1 nm
    right = max(x + nanometres(kit[master][1]) for _, master, x, _ in placements)
    top = max(y + nanometres(kit[master][2]) for _, master, _, y in placements)
    definition = folder / f"{SAMPLER_TOP}.def"
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {SAMPLER_TOP} ;",
             "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( {-gap} {-gap} ) ( {right + gap} {top + gap} ) ;",
             f"COMPONENTS {len(placements)} ;"]
    lines += [f"    - {kind}_{number} {master} + PLACED ( {x} {y} ) N ;"
              for number, (kind, master, x, y) in enumerate(placements)]
    lines += ["END COMPONENTS", "END DESIGN"]
    definition.write_text("\n".join(lines) + "\n")

    # stream-out as the Makefile does it for the block
    tech_lef = folder / "klayout_tech.lef"
    shutil.copyfile(TECH_LEF, tech_lef)
    technology = folder / "klayout.lyt"
    run_pass([sys.executable, TECH_SCRIPT, "--template", TECH_TEMPLATE, "--output", technology,
              "--lef-files", tech_lef, *(family_files(family)[0] for family in families),
              "--reference-dir", folder], folder / "technology.log", deadline - time.time())
    gds = folder / f"{SAMPLER_TOP}.gds"
    gds.unlink(missing_ok=True)
    run_pass([klayout, "-zz", "-rd", f"design_name={SAMPLER_TOP}", "-rd", f"in_def={definition}",
              "-rd", "in_files=" + " ".join(str(family_files(family)[1]) for family in families),
              "-rd", "seal_file=", "-rd", f"out_file={gds}", "-rd", f"tech_file={technology}",
              "-rd", "layer_map=", "-r", STREAM_SCRIPT], folder / "stream.log",
             deadline - time.time(), env={"GDS_ALLOW_EMPTY": ""})

    # the streamed cells must be the kit's own
    _, layout, cell = read_layout(gds)
    if cell.name != SAMPLER_TOP:
        raise CheckError(f"the sampler's top cell is {cell.name}")
    placed = collections.Counter(master for _, master, _, _ in placements)
    streamed = collections.Counter(instance.cell.name for instance in cell.each_inst())
    if placed != streamed:
        raise CheckError(f"{shown(gds)} does not hold the cells that {shown(definition)} places")
    differing = differing_masters(layout, sorted(placed), kit)
    if differing:
        raise CheckError(f"sampler cells differ from the kit layout: {', '.join(differing[:5])}")
    outlines = [(master, x / 1000, y / 1000, x / 1000 + kit[master][1], y / 1000 + kit[master][2])
                for _, master, x, y in placements]
    return gds, outlines, families, cell.dbbox()


def attribute(markers, outlines):
    # a marker that reaches a cell outline depends on what abuts the cell there,
    # so only markers clear of the outline show the cell's own layout
    found = {}
    for key, rows in markers.items():
        inner = collections.Counter()
        edge = collections.Counter()
        placed = []
        for _, values in rows:
            box = marker_box(values)
            owner = "between cells"
            where = edge
            for master, left, bottom, right, top in outlines:
                if box[0] <= right and box[2] >= left and box[1] <= top and box[3] >= bottom:
                    owner = master
                    if (box[0] >= left + EDGE_UM and box[2] <= right - EDGE_UM
                            and box[1] >= bottom + EDGE_UM and box[3] <= top - EDGE_UM):
                        where = inner
                    break
            where[owner] += 1
            placed.append((owner, "inside" if where is inner else "edge", values))
        found[key] = (inner, edge, placed)
    return found


def unquote(path):
    if len(path) >= 2 and path[0] == "'" and path[-1] == "'":
        return re.sub(r"\\(.)", r"\1", path[1:-1])
    return path


def read_report(report, top_name):
    if not report.exists():
        raise CheckError(f"KLayout wrote no report {shown(report)}")
    try:
        tree = ElementTree.parse(report)
    except ElementTree.ParseError as error:
        raise CheckError(f"cannot parse {shown(report)}: {error}")
    root = tree.getroot()
    if root.tag != "report-database":
        raise CheckError(f"{shown(report)} is not a report database")
    if root.findtext("top-cell") != top_name:
        raise CheckError(f"{shown(report)} is on cell {root.findtext('top-cell')}, not {top_name}")
    keys = {}
    categories = root.find("categories")
    if categories is None:
        raise CheckError(f"{shown(report)} has no categories")
    for category in categories.findall("category"):
        name = category.findtext("name") or ""
        keys[name] = rule_key(name, category.findtext("description") or "")
    markers = {}
    items = root.find("items")
    for item in (items.findall("item") if items is not None else []):
        name = unquote(item.findtext("category") or "")
        if name not in keys:
            raise CheckError(f"{shown(report)} has a marker of an unknown rule '{name}'")
        values = [value.text or "" for value in item.iter("value")]
        markers.setdefault(keys[name], []).append((item.findtext("cell") or "", values))
    return set(keys.values()), markers


def slowest(log, deck_text, count=5):
    # profile lines count from the script text, which opens on the <text> line
    lines = deck_text.split("\n")
    offset = next((k for k, line in enumerate(lines) if "<text>" in line), 0)
    rows = []
    table = False
    for line in Path(log).read_text(errors="replace").splitlines():
        if line.startswith("Operations by execution time"):
            table = True
            continue
        if table and line.startswith("Operations by"):
            break
        match = re.match(r'^"([^"]+)" in: \S+:(\d+)\s+(\d+)\s+([\d.]+)', line) if table else None
        if match:
            number = int(match.group(2)) + offset
            text = html.unescape(lines[number - 1].strip()) if number <= len(lines) else ""
            rules = deck_rules(text)
            statement = ", ".join(key for _, key in rules) if rules else text[:40]
            rows.append((float(match.group(4)), match.group(1), statement))
    return sorted(rows, reverse=True)[:count]


def flow_path(path):
    return "$FLOW_HOME/" + str(Path(path).relative_to(FLOW_HOME))


def read_stock(path, deck_sha, plan):
    if not path.exists():
        raise CheckError(f"no stock rule list {shown(path)}")
    try:
        data = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise CheckError(f"cannot read {shown(path)}: {error}")
    run = data.get("run", {})
    if run.get("deck_sha256") != deck_sha:
        raise CheckError(f"{shown(path)} was recorded with another deck; record it again "
                         f"with make drc-stock")
    if run.get("plan") != plan:
        raise CheckError(f"{shown(path)} was recorded with the passes '{run.get('plan')}', "
                         f"not '{plan}'; record it again with make drc-stock")
    sampler = data.get("sampler")
    if not sampler or not sampler.get("masters"):
        raise CheckError(f"{shown(path)} has no cell sampler; record it again with make drc-stock")
    if sampler.get("layout") != SAMPLER_LAYOUT:
        raise CheckError(f"{shown(path)} has a cell sampler laid out as '{sampler.get('layout')}', "
                         f"not '{SAMPLER_LAYOUT}'; record it again with make drc-stock")
    for name, digest in sampler.get("files", {}).items():
        file = Path(name.replace("$FLOW_HOME", str(FLOW_HOME), 1))
        if not file.exists() or sha256(file) != digest:
            raise CheckError(f"{shown(path)} was recorded with another {name}; record it again "
                             f"with make drc-stock")
    routed = data.get("routed", [])
    for block in routed:
        if not block.get("top_cell") or "rules" not in block or not block.get("area_um2"):
            raise CheckError(f"{shown(path)} has a routed block without its top cell, area or "
                             f"rules; record it again with make drc-stock")
    return data.get("rules", {}), sampler, run.get("top_cell", "stock block"), routed


def write_stock(path, gds, top_name, deck_sha, plan, counts, seconds, source, sampler, routed):
    lines = [
        "# generated by checks/drc/whole_die.py --record (make drc-stock) from the runs below.",
        "# The check reads it back: markers of the rules listed here are counted and do",
        "# not fail, because a block of the stock flow or the kit's own cells break them too.",
        "",
        "[run]",
        f"source = {json.dumps(source)}",
        f"gds = {json.dumps(gds.name)}",
        f'gds_sha256 = "{sha256(gds)}"',
        f"top_cell = {json.dumps(top_name)}",
        f'deck = "{flow_path(DECK)}"',
        f'deck_sha256 = "{deck_sha}"',
        f"plan = {json.dumps(plan)}",
        f"seconds = {seconds:.0f}",
        "",
        "# markers of each rule in that run",
        "[rules]",
    ]
    lines += [f"{json.dumps(key)} = {counts[key]}" for key in sorted(counts)]
    for block in routed:
        lines += [
            "",
            "# routed block of the stock flow, larger than gcd, and the markers of each rule",
            "[[routed]]",
            f"source = {json.dumps(block['source'])}",
            f"gds = {json.dumps(block['gds'].name)}",
            f'gds_sha256 = "{sha256(block["gds"])}"',
            f"top_cell = {json.dumps(block['top_cell'])}",
            f"size_um = {json.dumps(block['size'])}",
            f"area_um2 = {block['area']:.1f}",
            f"seconds = {block['seconds']:.0f}",
            "rules = { " + ", ".join(f"{json.dumps(key)} = {block['counts'][key]}"
                                     for key in sorted(block["counts"])) + " }",
        ]
    lines += [
        "",
        "# cell sampler: one instance of each cell below, apart from every other cell,",
        "# streamed from the kit and run through the same passes",
        "[sampler]",
        f"source = {json.dumps(sampler['source'])}",
        f"layout = {json.dumps(SAMPLER_LAYOUT)}",
        f"top_cell = {json.dumps(SAMPLER_TOP)}",
        f'gds_sha256 = "{sha256(sampler["gds"])}"',
        f"size_um = {json.dumps(sampler['size'])}",
        f"instances = {sampler['instances']}",
        f"seconds = {sampler['seconds']:.0f}",
        "masters = [",
    ]
    names = sorted(sampler["masters"])
    lines += ["  " + ", ".join(json.dumps(name) for name in names[k:k + 3]) + ","
              for k in range(0, len(names), 3)]
    lines += ["]", "", "[sampler.files]"]
    lines += [f'"{flow_path(file)}" = "{sha256(file)}"' for file in sampler["files"]]

    def table(rules):
        return [f"{json.dumps(key)} = {{ markers = {sum(cells.values())}, cells = "
                f"[{', '.join(json.dumps(name) for name in sorted(cells))}] }}"
                for key, cells in sorted(rules.items())]

    lines += ["", "# rules with markers inside cells, clear of their outlines, and those cells",
              "[sampler.rules]"] + table(sampler["rules"])
    lines += ["", "# rules with markers only where a cell outline is reached, which depend on",
              "# the cell that abuts there in a row; not stock",
              "[sampler.edge_rules]"] + table(sampler["edge_rules"])
    path.write_text("\n".join(lines) + "\n")


def sample_cells(masters, kit, site, work, deck_text, klayout, deadline):
    folder = work / "sampler"
    folder.mkdir(parents=True, exist_ok=True)
    started = time.time()
    gds, outlines, families, box = stream_sampler(masters, kit, site, folder, klayout, deadline)
    print(f"cell sampler {shown(gds)}: {len(masters)} masters of the kit libraries "
          f"{', '.join(families)}, {len(outlines)} instances with the taps, "
          f"{box.width():.1f} x {box.height():.1f} um")
    checked, markers, times = run_deck(gds, SAMPLER_TOP, folder, deck_text, klayout, deadline,
                                       "sampler ")
    found = attribute(markers, outlines)
    with open(folder / "markers.txt", "w") as handle:
        for key in sorted(found):
            for owner, where, values in found[key][2]:
                handle.write(f"{key} {owner} {where} {' '.join(values)}\n")
    return {
        "gds": gds,
        "masters": masters,
        "files": stream_files(families),
        "instances": len(outlines),
        "size": f"{box.width():.3f} x {box.height():.3f}",
        "seconds": time.time() - started,
        "rules": {key: inner for key, (inner, _, _) in found.items() if inner},
        "edge_rules": {key: edge for key, (inner, edge, _) in found.items() if not inner},
        "times": times,
    }


def print_sampler(sampler):
    print(f"cell sampler: {len(sampler['masters'])} masters, {sampler['instances']} instances, "
          f"{sampler['size']} um, {sampler['seconds']:.0f} s")
    print(f"{'sampler rule':<24} {'markers':>8}  cells")
    for key, cells in sorted(sampler["rules"].items()):
        print(f"{key:<24} {sum(cells.values()):>8}  {', '.join(sorted(cells))}")
    for key, cells in sorted(sampler["edge_rules"].items()):
        print(f"{key:<24} {sum(cells.values()):>8}  only at the outlines of "
              f"{', '.join(sorted(cells))}, not stock")


def main():
    parser = argparse.ArgumentParser(description="the platform's DRC deck on the whole die")
    parser.add_argument("--gds", type=Path, default=Path("build/annaba_fls/final/annaba_fls.gds"))
    parser.add_argument("--work", type=Path, default=Path("build/checks/drc_whole_die"))
    parser.add_argument("--stock", type=Path, default=STOCK)
    parser.add_argument("--timeout", type=int, default=10800, help="seconds for all passes together")
    parser.add_argument("--broken", action="store_true",
                        help=f"plant a {PLANTED_RULE} fault in a copy of the GDS, which must then fail")
    parser.add_argument("--record", type=Path,
                        help="write the rules that this stock block and the cell sampler break to this file")
    parser.add_argument("--source", default="", help="what made the GDS, for --record")
    parser.add_argument("--routed-gds", type=Path, action="append", default=[],
                        help="with --record, a routed block of the stock flow whose rules are "
                             "recorded too")
    parser.add_argument("--routed-source", action="append", default=[],
                        help="what made each --routed-gds")
    parser.add_argument("--sampler-cells", type=Path, action="append", default=[],
                        help="with --record, a GDS whose kit cells, or a list of cell names, the "
                             "recorded cell sampler holds (every cell of the kit's "
                             f"{' and '.join(SAMPLED_FAMILIES)} libraries by default)")
    args = parser.parse_args()
    if args.record and args.broken:
        parser.error("--record takes a stock block, not a broken copy")
    if args.sampler_cells and not args.record:
        parser.error("--sampler-cells goes with --record")
    if args.routed_gds and not args.record:
        parser.error("--routed-gds goes with --record")
    if len(args.routed_source) != len(args.routed_gds):
        parser.error("each --routed-gds needs its own --routed-source")

    started = time.time()
    deadline = started + args.timeout
    work = ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)
    plan = (f"main tiled {TILE_UM} um, flat {' '.join(sorted(FLAT_RULES))}, "
            f"rewritten {' '.join(sorted(REWRITES))}, {THREADS} threads")
    try:
        gds = ROOT / args.gds
        if not gds.exists():
            raise CheckError(f"no GDS {gds}")
        if not DECK.exists():
            raise CheckError(f"no deck {DECK}")
        deck_text = read_raw(DECK)
        deck_sha = sha256(DECK)
        stock, recorded, stock_block, routed = ({}, None, None, []) if args.record else read_stock(
            ROOT / args.stock, deck_sha, plan)
        klayout = shutil.which("klayout")
        if klayout is None:
            raise CheckError("klayout not found on PATH")
        for file in (TECH_SCRIPT, STREAM_SCRIPT, TECH_LEF, TECH_TEMPLATE):
            if not file.exists():
                raise CheckError(f"no {file}")
        kit, site = read_kit()

        _, layout, top = read_layout(gds)
        box = top.dbbox()
        print(f"gds {shown(gds)}, top cell {top.name}, {box.width():.3f} x {box.height():.3f} um")

        # the cells that the layout places
        used = sorted({layout.cell(index).name for index in top.each_child_cell()})
        masters = [name for name in used if name in kit]
        others = [name for name in used if name not in kit]
        differing = differing_masters(layout, masters, kit)
        print(f"cells: {len(masters)} kit masters, {len(masters) - len(differing)} of them "
              f"identical to the kit layout, and {len(others)} other cells")
        if differing:
            print(f"note: these masters differ from the kit layout: {', '.join(differing)}")
        if args.record:
            sources = args.sampler_cells or [family_files(family)[1] for family in SAMPLED_FAMILIES]
            sample = sorted(set().union(*(read_masters(ROOT / source, kit) for source in sources)))
            if not sample:
                raise CheckError("no kit cells to sample")
            sample_source = ("every cell of " + ", ".join(
                flow_path(ROOT / source) if (ROOT / source).is_relative_to(FLOW_HOME)
                else str(shown(ROOT / source)) for source in sources))
        else:
            covered = set(recorded["masters"])
            sample = [name for name in masters if name not in covered]
            print(f"recorded cell sampler: {len(covered)} masters, among them "
                  f"{len(masters) - len(sample)} of the {len(masters)} kit masters of this GDS")
            if sample:
                print(f"the other {len(sample)} masters are sampled in this run")

        planted = None
        if args.broken:
            if (PLANTED_RULE in stock or PLANTED_RULE in recorded.get("rules", {})
                    or any(PLANTED_RULE in block["rules"] for block in routed)):
                raise CheckError(f"{PLANTED_RULE} is a stock rule, so the planted fault cannot fail")
            broken = work / f"{gds.stem}.broken.gds"
            planted = plant_fault(gds, broken)
            print(f"broken copy {shown(broken)}: two M3 wires {PLANTED_GAP_UM * 1000:.0f} nm apart "
                  f"at ({planted.left:.3f}, {planted.bottom:.3f}) um")
            gds = broken
        print(f"deck {DECK} (sha256 {deck_sha[:12]}), run-time copies in {shown(work)}")

        checked, markers, times = run_deck(gds, top.name, work, deck_text, klayout, deadline)
        block_seconds = time.time() - started
        for routed_gds, routed_source in zip(args.routed_gds, args.routed_source):
            routed_started = time.time()
            routed_gds = ROOT / routed_gds
            if not routed_gds.exists():
                raise CheckError(f"no GDS {routed_gds}")
            _, routed_layout, routed_top = read_layout(routed_gds)
            routed_used = sorted({routed_layout.cell(index).name for index in routed_top.each_child_cell()})
            routed_masters = [name for name in routed_used if name in kit]
            if differing_masters(routed_layout, routed_masters, kit):
                raise CheckError(f"{shown(routed_gds)} places kit cells that differ from the kit layout")
            outside = sorted(set(routed_masters) - set(sample))
            if outside:
                raise CheckError(f"{shown(routed_gds)} places kit cells that the sampler does not "
                                 f"hold: {', '.join(outside)}")
            folder = work / "routed" / routed_top.name
            folder.mkdir(parents=True, exist_ok=True)
            routed_box = routed_top.dbbox()
            print(f"routed block {shown(routed_gds)}, top cell {routed_top.name}, "
                  f"{routed_box.width():.3f} x {routed_box.height():.3f} um")
            _, routed_markers, routed_times = run_deck(routed_gds, routed_top.name, folder, deck_text,
                                                       klayout, deadline, f"{routed_top.name} ")
            times += routed_times
            routed.append({
                "source": routed_source,
                "gds": routed_gds,
                "top_cell": routed_top.name,
                "size": f"{routed_box.width():.3f} x {routed_box.height():.3f}",
                "area": routed_box.width() * routed_box.height(),
                "seconds": time.time() - routed_started,
                "counts": {key: len(rows) for key, rows in routed_markers.items()},
            })
        sampler = None
        if sample:
            sampler = sample_cells(sample, kit, site, work, deck_text, klayout, deadline)
            times += sampler["times"]
    except CheckError as error:
        print(f"error: {error}")
        print("DRC WHOLE DIE FAIL (the check could not run)")
        return 2

    for name, mode, count, seconds, _ in times:
        shown_mode = f"tiles of {TILE_UM} um" if mode == "tiles" else mode
        print(f"pass {name}: {shown_mode}, {THREADS} threads, {count} rules, {seconds:.0f} s")
    for key, reason in FLAT_RULES.items():
        print(f"note: {key} runs flat in a pass of its own, because {reason}")
    for key, (_, _, _, reason) in REWRITES.items():
        print(f"note: {key} {reason}")
    print("note: the deck's grid rules are off, as the deck ships them (OFFGRID = false)")
    print(f"note: the cell sampler is a GDS of one instance of each kit cell, in its kit form, "
          f"{SAMPLER_GAP_UM:.0f} um or more from any other cell in rows with {TAP_MASTER} every "
          f"{TAP_DISTANCE_UM:.0f} um, streamed from the kit as the block is and checked with the "
          f"same passes. A rule with a marker inside a sampled cell, clear of its outline, is "
          f"broken by the kit's own layout and counts as stock")
    print("note: a cell sampler rule is stock at rule level, so a real violation of that rule "
          "elsewhere on the die is only counted and does not fail the check")
    if not args.record and routed:
        print("note: a rule of a routed block of the stock flow is stock at rule level too, and "
              "its density is printed against that block's")

    counts = {key: len(rows) for key, rows in markers.items()}
    if args.record:
        sampler["source"] = sample_source
        write_stock(ROOT / args.record, ROOT / args.gds, top.name, deck_sha, plan, counts,
                    block_seconds, args.source, sampler, routed)
        print(f"{'rule':<24} {'markers':>8}")
        for key in sorted(counts):
            print(f"{key:<24} {counts[key]:>8}")
        for block in routed:
            print(f"routed block {block['top_cell']}: {block['size']} um, {block['seconds']:.0f} s")
            print(f"{'rule':<24} {'markers':>8}")
            for key in sorted(block["counts"]):
                print(f"{key:<24} {block['counts'][key]:>8}")
        print_sampler(sampler)
        print(f"stock rule list {shown(ROOT / args.record)}: {len(counts)} rules of {len(checked)} "
              f"from {top.name}, " + "".join(f"{len(block['counts'])} from {block['top_cell']}, "
                                             for block in routed) +
              f"{len(sampler['rules'])} from the cell sampler")
        return 0

    # stock rules of both runs
    cell_rules = {key: set(value["cells"]) for key, value in recorded.get("rules", {}).items()}
    if sampler is not None:
        print_sampler(sampler)
        for key, cells in sampler["rules"].items():
            cell_rules.setdefault(key, set()).update(cells)

    parts = [(stock_block, stock)] + [(block["top_cell"], block["rules"]) for block in routed]

    def kind(key):
        sources = [name for name, rules in parts + [("cells", cell_rules)] if key in rules]
        return "+".join(sources) or "no"

    failing = sorted(key for key in counts if kind(key) == "no")
    with open(work / "markers.txt", "w") as handle:
        for key in sorted(counts):
            for cell, values in markers[key]:
                handle.write(f"{key} {cell} {' '.join(values)}\n")
    print(f"{'rule':<24} {'markers':>8} {'stock':>10}")
    for key in sorted(counts):
        print(f"{key:<24} {counts[key]:>8} {kind(key):>10}")
    for key in sorted(counts):
        if kind(key) == "cells":
            inside_count = sum(1 for _, values in markers[key]
                               if over_cells(layout, top, values, cell_rules[key]))
            print(f"  {key}: {counts[key]} markers, {inside_count} over cells in which the sampler "
                  f"has it, {counts[key] - inside_count} elsewhere (counted, not failed)")
    area = box.width() * box.height()
    for key in sorted(counts):
        blocks = [block for block in routed if key in block["rules"]]
        if blocks and key not in stock and key not in cell_rules:
            print(f"  {key}: {counts[key]} markers, {counts[key] / area * 1e6:.0f} per mm2, against " +
                  ", ".join(f"{block['rules'][key] / block['area_um2'] * 1e6:.0f} per mm2 in "
                            f"{block['top_cell']}" for block in blocks) + " (counted, not failed)")
    for key in failing:
        for cell, values in markers[key][:5]:
            print(f"  {key}: {' '.join(values)}")
        census = cell_census(layout, top, markers[key])
        print(f"  {key}: {counts[key]} markers, over " +
              ", ".join(f"{name} {count}" for name, count in census.most_common(6)))
    print(f"all markers are listed in {shown(work / 'markers.txt')}")
    stock_markers = sum(counts[key] for key in counts if kind(key) != "no")
    print(f"rules checked {len(checked)}, with markers {len(counts)}, failing {len(failing)}; "
          f"markers {sum(counts.values())}, of them {stock_markers} on stock rules")
    for name, _, _, _, rows in times:
        for seconds, operation, statement in rows:
            if seconds < 1.0:
                continue
            print(f"slowest in {name}: {seconds:7.1f} s of CPU  {operation} in {statement}")
    print(f"time {time.time() - started:.0f} s of the {args.timeout} s allowed")

    if planted is not None:
        hits = [values for _, values in markers.get(PLANTED_RULE, []) if inside(values, planted)]
        if not hits:
            print(f"error: the planted {PLANTED_RULE} fault was not reported")
            print("DRC WHOLE DIE FAIL (the check could not run)")
            return 2
        print(f"planted fault reported: {PLANTED_RULE} {' '.join(hits[0])}")
    print("DRC WHOLE DIE FAIL" if failing else "DRC WHOLE DIE PASS")
    return 1 if failing else 0


def marker_box(values):
    numbers = [float(text) for value in values for text in re.findall(r"-?\d+(?:\.\d+)?", value)]
    if len(numbers) < 2:
        return None
    xs, ys = numbers[0::2], numbers[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def cell_census(layout, top, rows, limit=20000):
    # markers of a tiled run sit in the top cell, so they are counted by the
    # cells that they overlap
    import klayout.db as db
    census = collections.Counter()
    for _, values in rows[:limit]:
        box = marker_box(values)
        if box is None:
            continue
        search = db.DBox(*box).to_itype(layout.dbu)
        names = sorted({inst.cell.name for inst in top.each_overlapping_inst(search)
                        if not inst.cell.name.startswith("VIA")})
        census[" + ".join(names) or top.name] += 1
    return census


def over_cells(layout, top, values, names):
    import klayout.db as db
    box = marker_box(values)
    if box is None:
        return False
    search = db.DBox(*box).to_itype(layout.dbu)
    return any(instance.cell.name in names for instance in top.each_overlapping_inst(search))


def inside(values, box):
    found = marker_box(values)
    return found is not None and (box.left - 0.01 <= found[0] and found[2] <= box.right + 0.01
                                  and box.bottom - 0.01 <= found[1] and found[3] <= box.top + 0.01)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("DRC WHOLE DIE FAIL (the check could not run)")
        sys.exit(2)
