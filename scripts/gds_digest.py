import argparse
import fnmatch
import hashlib
import multiprocessing
import os
import subprocess
import sys

import klayout.db as kdb

MACRO_CELLS = "RM_IHPSG13_*_bist"

layout = None


def fail(message):
    print(f"gds_digest: FAIL {message}")
    sys.exit(1)


def load(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    result = kdb.Layout()
    result.read(path)
    if len(result.top_cells()) != 1:
        fail(f"{path} has {len(result.top_cells())} top cells")
    return result


# placements are read from the top cell alone, so an SRAM placed deeper fails
def macro_cells(source):
    macros = [cell.cell_index() for cell in source.each_cell() if fnmatch.fnmatch(cell.name, MACRO_CELLS)]
    top = source.top_cell().cell_index()
    for macro in macros:
        if any(parent != top for parent in source.cell(macro).each_parent_cell()):
            fail(f"{source.cell(macro).name} is placed below the top cell")
    return macros


# Flattening the SRAMs costs most of an hour, so each SRAM master is hashed
# through its own hierarchy, shapes and instances sorted, and every other
# shape is flattened and merged. A digest that matches thus means the same
# flat geometry, while the same geometry drawn with another hierarchy inside
# an SRAM would give a difference.
def tree_digest(source, cell_index, layer, memo):
    key = (cell_index, layer)
    if key in memo:
        return memo[key]
    cell = source.cell(cell_index)
    items = [str(shape.text) if shape.is_text() else str(shape.polygon or shape) for shape in cell.shapes(layer).each()]
    for instance in cell.each_inst():
        child = tree_digest(source, instance.cell_index, layer, memo)
        if child:
            array = instance.cell_inst
            items.append(f"{child} {instance.dcplx_trans} {array.a} {array.b} {array.na} {array.nb}")
    digest = hashlib.sha256("\n".join(sorted(items)).encode()).hexdigest() if items else ""
    memo[key] = digest
    return digest


def flat_region(source, layer, macros):
    shapes = source.top_cell().begin_shapes_rec(layer)
    shapes.unselect_cells(macros)
    return kdb.Region(shapes), kdb.Texts(shapes)


def macro_placements(source, layer, macros, memo):
    placements = []
    for instance in source.top_cell().each_inst():
        if instance.cell_index in macros:
            digest = tree_digest(source, instance.cell_index, layer, memo)
            if digest:
                placements.append(f"{source.cell(instance.cell_index).name} {digest} {instance.dcplx_trans}")
    return sorted(placements)


def layer_key(name):
    return tuple(int(part) for part in name.split("/"))


# layers with shapes, the largest flat count first so that the workers
# finish together
def used_layers(source):
    macros = set(macro_cells(source))
    count = {source.top_cell().cell_index(): 1}
    for cell_index in source.each_cell_top_down():
        if cell_index in macros or cell_index not in count:
            continue
        for instance in source.cell(cell_index).each_inst():
            count[instance.cell_index] = count.get(instance.cell_index, 0) + count[cell_index] * instance.size()
    weights = {}
    for layer in source.layer_indexes():
        if source.top_cell().bbox_per_layer(layer).empty():
            continue
        weights[layer] = sum(number * source.cell(cell_index).shapes(layer).size() for cell_index, number in count.items())
    return sorted(weights, key=lambda layer: -weights[layer])


def layer_digest(layer):
    macros = macro_cells(layout)
    region, texts = flat_region(layout, layer, macros)
    region.merge()
    polygons = sorted(str(polygon) for polygon in region.each())
    labels = sorted(str(text) for text in texts.each())
    placements = macro_placements(layout, layer, macros, {})
    hasher = hashlib.sha256()
    for group in (polygons, labels, placements):
        hasher.update("\n".join(group).encode())
        hasher.update(b"\0")
    info = layout.get_info(layer)
    return f"{info.layer}/{info.datatype}", hasher.hexdigest(), len(polygons), len(labels), len(placements)


def tool_version(command):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{command[0]}: {error}")
    lines = (result.stdout + result.stderr).strip().splitlines()
    if result.returncode != 0 or not lines:
        fail(f"{' '.join(command)} gave no version")
    return lines[0].strip()


def flow_revision():
    result = subprocess.run(["git", "describe", "--always", "--dirty", "--tags"], capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else "none"


def write_digest(arguments):
    global layout
    layout = load(arguments.gds)
    layers = used_layers(layout)
    with multiprocessing.get_context("fork").Pool(arguments.threads) as pool:
        results = sorted(pool.map(layer_digest, layers, chunksize=1), key=lambda row: layer_key(row[0]))
    lines = [
        f"# generated by scripts/gds_digest.py from {arguments.gds}",
        f"tool yosys {tool_version(['yosys', '-V'])}",
        f"tool openroad {tool_version(['openroad', '-version'])}",
        f"tool klayout {tool_version(['klayout', '-v'])}",
        f"tool klayout-python {kdb.__version__}",
        f"tool flow {flow_revision()}",
        f"tool threads {os.environ.get('THREADS', 'unset')}",
        f"file {os.path.basename(arguments.gds)} top {layout.top_cell().name} dbu {layout.dbu}",
    ]
    for name, digest, polygons, labels, placements in results:
        lines.append(f"layer {name} {digest} polygons {polygons} labels {labels} macros {placements}")
    with open(arguments.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"gds_digest: {len(results)} layers of {arguments.gds} in {arguments.output}")


def read_digest(path):
    if not os.path.isfile(path):
        fail(f"no digest {path}")
    tools, layers, files = {}, {}, []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if line.startswith("#"):
                continue
            if len(words) >= 3 and words[0] == "tool":
                tools[words[1]] = " ".join(words[2:])
            elif len(words) == 9 and words[0] == "layer":
                layers[words[1]] = " ".join(words[2:])
            elif len(words) == 6 and words[0] == "file":
                files.append(" ".join(words[2:]))
            else:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
    if len(files) != 1 or not layers or len(tools) < 4:
        fail(f"{path} lacks its file, tool or layer lines")
    return tools, layers, files[0]


def compare(arguments):
    names = layer_names(arguments.layers) if arguments.layers else {}
    expected_tools, expected, expected_file = read_digest(arguments.compare[0])
    tools, found, found_file = read_digest(arguments.compare[1])
    differences = 0
    if expected_file != found_file:
        print(f"gds_digest: top and grid differ: {expected_file} against {found_file}")
        differences += 1
    for layer in sorted(set(expected) | set(found), key=layer_key):
        if expected.get(layer) != found.get(layer):
            print(f"gds_digest: layer {names.get(layer, layer)} ({layer}) differs: "
                  f"{expected.get(layer, 'absent')} against {found.get(layer, 'absent')}")
            differences += 1
    for tool in sorted(set(expected_tools) | set(tools)):
        if expected_tools.get(tool) != tools.get(tool):
            print(f"note: {tool} was '{expected_tools.get(tool, 'absent')}', now '{tools.get(tool, 'absent')}'")
    if differences:
        print(f"gds_digest: FAIL {differences} differences between {arguments.compare[0]} and {arguments.compare[1]}")
        sys.exit(1)
    print(f"gds_digest: PASS {len(expected)} layers equal to {arguments.compare[0]}")


def layer_names(path):
    import xml.etree.ElementTree as ElementTree
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source, name = entry.findtext("source"), entry.findtext("name")
        if source and name:
            names.setdefault(source.split("@")[0].strip(), name)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--output")
    parser.add_argument("--compare", nargs=2, metavar=("EXPECTED", "FOUND"))
    parser.add_argument("--layers", help="the kit's layer properties, for names")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    if arguments.compare:
        compare(arguments)
    elif arguments.gds and arguments.output:
        write_digest(arguments)
    else:
        parser.error("give a GDS and --output, or --compare EXPECTED FOUND")


if __name__ == "__main__":
    main()
