#!/usr/bin/env python3
"""Lockstep bench of two RTL releases: renamed copies of both chips and a comparator of their registers."""
import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tomllib

FLIP_FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr",
              "$dffsre", "$dlatch", "$adlatch", "$dlatchsr"}
REFERENCE = "r12"
CANDIDATE = "r20"
KINDS = ("define", "consumed", "allowed")
PRINTED = 20


def fail(message):
    sys.exit(f"lockstep: FAIL {message}")


# SOURCES

def git_text(revision, path):
    """A file of the reference, from its folder or from a git revision."""
    if os.path.isdir(revision):
        full = os.path.join(revision, path)
        if not os.path.isfile(full):
            fail(f"no {full}")
        return open(full).read()
    result = subprocess.run(["git", "show", f"{revision}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"no {path} at {revision}: {result.stderr.strip()}")
    return result.stdout


def sources(args):
    """Text of every RTL file of both releases, and the chip's top."""
    reference = json.loads(git_text(args.reference, "design.json"))
    candidate = json.load(open(os.path.join(args.root, "design.json")))
    if reference["top"] != candidate["top"]:
        fail(f"the tops differ: {reference['top']} and {candidate['top']}")
    texts = {REFERENCE: {path: git_text(args.reference, path) for path in reference["files"]}, CANDIDATE: {}}
    for path in candidate["files"]:
        full = os.path.join(args.root, path)
        if not os.path.exists(full):
            fail(f"no {full}")
        texts[CANDIDATE][path] = open(full).read()
    return candidate["top"], candidate.get("macros", []), texts


def rename(texts, prefix, folder):
    """Copies with every module of the release named PREFIX_NAME."""
    modules = set()
    for text in texts.values():
        modules.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    pattern = re.compile(r"\b(" + "|".join(sorted(modules, key=len, reverse=True)) + r")\b")
    os.makedirs(folder, exist_ok=True)
    written = []
    for path, text in texts.items():
        target = os.path.join(folder, os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(pattern.sub(lambda match: f"{prefix}_{match.group(1)}", text))
        written.append(target)
    return written


# ELABORATION

def elaborate(files, top, macros, work, name):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    libraries = [f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
                 f"{kit}/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
    libraries += [f"{kit}/sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib" for macro in macros]
    script = [f"read_liberty -lib {library}" for library in libraries]
    script += [f"read_slang --keep-hierarchy --top {top} {' '.join(files)}", f"hierarchy -top {top}", "proc",
               f"write_json {work}/{name}.json"]
    with open(f"{work}/{name}.ys", "w") as handle:
        handle.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", f"{work}/{name}.log", f"{work}/{name}.ys"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"the {name} RTL did not elaborate ({work}/{name}.log)")
    return json.load(open(f"{work}/{name}.json"))["modules"]


def instances(modules, top):
    """Every module instance below the top, by path, with its module."""
    found = {"": top}
    stack = [("", top)]
    while stack:
        path, name = stack.pop()
        for cell_name, cell in modules[name]["cells"].items():
            kind = cell["type"]
            if kind in modules and not modules[kind].get("attributes", {}).get("blackbox"):
                child = f"{path}.{cell_name}" if path else cell_name
                found[child] = kind
                stack.append((child, kind))
    return found


def base_name(module, prefix):
    return module.split("$")[0].removeprefix(prefix + "_")


def unpacked(source, name):
    """Whether the module's text declares NAME with an unpacked dimension."""
    declaration = rf"^\s*(?:(?:input|output|inout)\s+)?(?:logic|reg|bit|wire|\w+_t)\b[^;=()]*?\b{name}\s*\["
    return re.search(declaration, source, re.M) is not None


def module_source(module, folder):
    src = module.get("attributes", {}).get("src", "")
    path = os.path.join(folder, os.path.basename(src.split(":")[0]))
    if not os.path.exists(path):
        fail(f"no source for a module ({src})")
    text = open(path).read()
    line = int(src.split(":")[1].split(".")[0])
    body = text.split("\n")[line - 1:]
    end = next((index for index, row in enumerate(body) if re.match(r"\s*endmodule", row)), len(body))
    return "\n".join(body[:end])


def registers(modules, top, prefix, folder):
    """Flip-flop outputs and memories of every instance by path and declared name, and every name of a flip-flop."""
    found = {}
    names = {}
    for path, module_name in instances(modules, top).items():
        module = modules[module_name]
        ports = set(module["ports"])
        flop_bits = set()
        for cell in module["cells"].values():
            if cell["type"] in FLIP_FLOPS:
                flop_bits.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
        aliases = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            if net["hide_name"]:
                continue
            whole = all(bit in flop_bits for bit in net["bits"])
            held = {index for index, bit in enumerate(net["bits"]) if bit in flop_bits}
            if held:
                names[(path, name)] = {"width": len(net["bits"]), "bits": held}
            for index, bit in enumerate(net["bits"]):
                if bit in flop_bits:
                    # The declared register is the name that is all register, not a port, and the widest.
                    aliases[bit].append((not whole, name in ports, -len(net["bits"]), name, index))
        chosen = collections.defaultdict(set)
        for bit in flop_bits:
            if not aliases[bit]:
                fail(f"a flip-flop of {path or top} has no name")
            entry = min(aliases[bit])
            chosen[entry[3]].add(entry[4])
        source = module_source(module, folder) if chosen or module.get("memories") else ""
        unit = base_name(module_name, prefix)
        for name, bits in chosen.items():
            net = module["netnames"][name]
            width = len(net["bits"])
            shape = "array" if unpacked(source, name) else ("vector" if len(bits) == width else "bits")
            found[(path, name)] = {"path": path, "module": unit, "name": name, "shape": shape, "width": width,
                                   "bits": sorted(bits), "offset": net.get("offset", 0), "upto": net.get("upto", 0)}
        for name, memory in module.get("memories", {}).items():
            found[(path, name)] = {"path": path, "module": unit, "name": name, "shape": "memory",
                                   "width": memory["width"], "first": memory.get("start_offset", 0),
                                   "size": memory["size"]}
            names[(path, name)] = {"width": memory["width"] * memory["size"], "bits": None}
    return found, names


def twin_missing(register, candidate_names):
    """Why release 2.0 has no register of that name and size, or None."""
    where = f"{register['path']}.{register['name']}".lstrip(".")
    twin = candidate_names.get((register["path"], register["name"]))
    if twin is None:
        return f"{where} is not a register in release 2.0"
    if register["shape"] == "memory":
        partial = twin["bits"] is not None and len(twin["bits"]) < twin["width"]
        if twin["width"] != register["width"] * register["size"] or partial:
            return f"{where} is not a memory of {register['size']} words of {register['width']} bits in release 2.0"
        return None
    if twin["width"] != register["width"]:
        return f"{where} is {register['width']} bits wide in release 1.2 and {twin['width']} in release 2.0"
    if twin["bits"] is not None and not set(register["bits"]) <= twin["bits"]:
        return f"{where} is only partly a register in release 2.0"
    return None


# RULES

def parse_rules(path):
    """Rules of the table, with each name that a define line gives written out in the conditions."""
    rules = []
    defines = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#") or line.startswith("kind\t"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5 or fields[0] not in KINDS or not all(field.strip() for field in fields):
            fail(f"{path}:{number} is not KIND, MODULE, REGISTERS, CONDITION and REASON in five tab-separated fields")
        kind, module, names, condition, reason = (field.strip() for field in fields)
        for (scope, name), (expression, _) in defines.items():
            if scope == module and re.search(rf"\b{name}\b", condition):
                condition = re.sub(rf"\b{name}\b", f"({expression})", condition)
                defines[(scope, name)][1].append(number)
        if kind == "define":
            if not re.fullmatch(r"[A-Za-z_]\w*", names):
                fail(f"{path}:{number} defines {names}, which is not a name")
            defines[(module, names)] = (condition, [])
            continue
        patterns = []
        for token in names.split():
            match = re.fullmatch(r"(\w+)(?:\[(\*|\d+)(?:\.\.(\d+))?\])?", token)
            if not match:
                fail(f"{path}:{number} cannot read the register {token}")
            name, first, last = match.groups()
            if first is None or first == "*":
                elements = None
            else:
                elements = set(range(int(first), int(last or first) + 1))
            patterns.append((name, first == "*", elements))
        if "[*]" in condition and not all(pattern[1] for pattern in patterns):
            fail(f"{path}:{number} uses [*] in its condition but names a register without [*]")
        rules.append({"line": number, "kind": kind, "module": module, "patterns": patterns, "condition": condition,
                      "reason": reason, "text": f"{module} {names}", "used": 0})
    unused = [name for (module, name), (_, users) in defines.items() if not users]
    if unused:
        fail(f"{path} defines names that no rule uses: {', '.join(unused)}")
    return rules


def targets(registers_found):
    """Every compared item: a register, or one element of a memory."""
    items = []
    for register in sorted(registers_found.values(), key=lambda entry: (entry["path"], entry["name"])):
        if register["shape"] == "memory":
            for index in range(register["first"], register["first"] + register["size"]):
                items.append(dict(register, element=index))
        else:
            items.append(dict(register, element=None))
    return items


def assign_rules(items, rules):
    for item in items:
        matches = []
        for rule in rules:
            if rule["module"] != item["module"]:
                continue
            for name, any_element, elements in rule["patterns"]:
                if name != item["name"]:
                    continue
                if elements is not None and item["element"] not in elements:
                    continue
                if any_element and item["element"] is None:
                    continue
                matches.append(rule)
        if len(matches) > 1:
            lines = ", ".join(str(rule["line"]) for rule in matches)
            fail(f"{item['path']}.{item['name']} is named by more than one rule (lines {lines})")
        item["rule"] = matches[0] if matches else None
        if matches:
            matches[0]["used"] += 1
    unused = [rule for rule in rules if not rule["used"]]
    if unused:
        fail("rules that name no register of release 1.2: " + ", ".join(f"line {rule['line']}" for rule in unused))


# COMPARATOR

class Conditions:
    """Conditions of the rules in the reference copy's scope, with the history that $past and $within need.

    $past(x, n) is x at the compare point n cycles back, $within(x, a, b) whether x was high at any compare point
    a to b cycles back.
    """

    def __init__(self):
        self.history = {}

    def scoped(self, expression, scope):
        def name(match):
            return f"{scope}.{match.group(1)}"
        return re.sub(r"(?<![\w'$.])([A-Za-z_]\w*)", name, expression)

    def arguments(self, expression, start):
        """The top-level arguments of the call whose parenthesis opens at START, and the index after it."""
        depth = 0
        cuts = [start]
        for index in range(start, len(expression)):
            character = expression[index]
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
                if depth == 0:
                    cuts.append(index)
                    return [expression[a + 1:b].strip() for a, b in zip(cuts, cuts[1:])], index + 1
            elif character == "," and depth == 1:
                cuts.append(index)
        fail(f"unbalanced parentheses in {expression}")

    def translate(self, expression, scope):
        output = ""
        position = 0
        while True:
            match = re.compile(r"\$(past|within)\s*\(").search(expression, position)
            if not match:
                return output + self.scoped(expression[position:], scope)
            output += self.scoped(expression[position:match.start()], scope)
            arguments, position = self.arguments(expression, match.end() - 1)
            counts = arguments[1:]
            wanted = 1 if match.group(1) == "past" else 2
            if len(counts) != wanted or not all(count.isdigit() and int(count) > 0 for count in counts):
                fail(f"${match.group(1)} needs a signal and {wanted} cycle counts: {expression}")
            inner = self.translate(arguments[0], scope)
            deepest = max(int(count) for count in counts)
            number, depth = self.history.get(inner, (len(self.history), 0))
            self.history[inner] = (number, max(depth, deepest))
            if match.group(1) == "past":
                output += f"past_{number}[{counts[0]}]"
            else:
                output += f"(|past_{number}[{counts[1]}:{counts[0]}])"

    def declarations(self):
        return [f"    logic [{depth}:1] past_{number};" for number, depth in sorted(self.history.values())]

    def updates(self):
        lines = []
        for expression, (number, depth) in sorted(self.history.items(), key=lambda item: item[1][0]):
            shifted = f"past_{number}[{depth - 1}:1], " if depth > 1 else ""
            lines.append(f"        past_{number} = {{{shifted}1'({expression})}};")
        return lines


def reference_text(item, copy):
    where = f"u_{copy}.{item['path']}.{item['name']}" if item["path"] else f"u_{copy}.{item['name']}"
    if item["element"] is not None:
        return f"{where}[{item['element']}]"
    return where


def bit_ranges(item):
    """Declared bit indices of the register's flip-flops, as contiguous ranges."""
    indices = sorted((item["offset"] + item["width"] - 1 - bit) if item["upto"] else (item["offset"] + bit)
                     for bit in item["bits"])
    ranges = []
    for index in indices:
        if ranges and index == ranges[-1][1] + 1:
            ranges[-1][1] = index
        else:
            ranges.append([index, index])
    return ranges


def label(item):
    where = f"{item['path']}.{item['name']}".lstrip(".")
    return f"{where}[{item['element']}]" if item["element"] is not None else where


COMPARATOR = """`timescale 1ns / 1ps

module {top} (
{ports}
);

    // RELEASE 1.2 AND RELEASE 2.0, the pins driven by release 2.0
{reference_pins}

    {reference}_{top} u_{reference} (
{reference_connections}
    );

    {candidate}_{top} u_{candidate} (
{candidate_connections}
    );

    // DIFFERENCES
    longint  cycle = 0;
    realtime edge_time = 0.0;
    longint  differences = 0;
    int      items_differing = 0;
    longint  item_differences [{items}];
    longint  allowed [{rules}];
    longint  allowed_first [{rules}];
    longint  compared [{rules}];
    longint  unused [{rules}];
    string   first_name = "";
    longint  first_cycle = 0;
    realtime first_time = 0.0;

    initial begin
        foreach (item_differences[index]) item_differences[index] = 0;
        foreach (allowed[index]) allowed[index] = 0;
        foreach (allowed_first[index]) allowed_first[index] = -1;
        foreach (compared[index]) compared[index] = 0;
        foreach (unused[index]) unused[index] = 0;
    end

    always @(posedge clk) begin
        cycle = cycle + 1;
        edge_time = $realtime;
    end

    function automatic void differ(input int item, input int rule, input string name, input string old_value,
                                   input string new_value);
        if (rule > 0) begin
            if (allowed_first[rule] < 0) allowed_first[rule] = cycle;
            allowed[rule] = allowed[rule] + 1;
            return;
        end
        if (item_differences[item] == 0) items_differing = items_differing + 1;
        item_differences[item] = item_differences[item] + 1;
        differences = differences + 1;
        if (differences == 1) begin
            first_name = name;
            first_cycle = cycle;
            first_time = edge_time;
        end
        if (differences <= {printed}) begin
            $display("LOCKSTEP DIFF %s at cycle %0d (%0.3f ns): release 1.2 %s, release 2.0 %s", name, cycle,
                     edge_time, old_value, new_value);
        end
    endfunction

    // REGISTERS AND PINS, half a period after each rising clk edge
{history}

    always @(negedge clk) begin
{compares}
{history_updates}
    end

    // MACRO CONTENTS at the end of the run, and the verdict
    final begin
{contents}
        if (cycle == 0) begin
            $display("LOCKSTEP FAIL no clk edge was compared");
        end else if (differences == 0) begin
            $display("LOCKSTEP PASS {registers} registers over %0d cycles, 0 differences", cycle);
        end else begin
            $display("LOCKSTEP FAIL first difference %s at cycle %0d (%0.3f ns), %0d differences in %0d registers",
                     first_name, first_cycle, first_time, differences, items_differing);
        end
{allowed}
    end

endmodule
"""


def compare_line(item, number, rule_number, guard, select=""):
    """One compare; a guarded one also counts the compares of its rule."""
    old = reference_text(item, REFERENCE) + select
    new = reference_text(item, CANDIDATE) + select
    if item["shape"] == "array":
        old, new, name = f"{old}[index]", f"{new}[index]", f"$sformatf(\"{label(item)}[%0d]\", index)"
    else:
        name = f"\"{label(item)}{select}\""
    check = (f"if ({old} !== {new}) differ({number}, {rule_number}, {name}, $sformatf(\"%h\", {old}), "
             f"$sformatf(\"%h\", {new}));")
    if guard:
        rule = guard[0]
        check = (f"if ({guard[1]}) begin compared[{rule}] = compared[{rule}] + 1; {check} end "
                 f"else if ({old} !== {new}) unused[{rule}] = unused[{rule}] + 1;")
    if item["shape"] == "array":
        return f"        foreach ({reference_text(item, REFERENCE)}[index]) {check}"
    return f"        {check}"


def write_comparator(path, top, ports, items, rules, macros):
    conditions = Conditions()
    compares = []
    for number, item in enumerate(items):
        rule = item["rule"]
        rule_number = rules.index(rule) + 1 if rule and rule["kind"] == "allowed" else 0
        guard = None
        if rule and rule["condition"] != "1":
            condition = rule["condition"]
            if item["element"] is not None:
                condition = condition.replace("[*]", f"[{item['element']}]")
            scope = ".".join(part for part in (f"u_{REFERENCE}", item["path"]) if part)
            guard = (rules.index(rule) + 1, conditions.translate(condition, scope))
        if item["shape"] == "bits":
            for low, high in bit_ranges(item):
                select = f"[{high}:{low}]" if high != low else f"[{low}]"
                compares.append(compare_line(item, number, rule_number, guard, select))
        else:
            compares.append(compare_line(item, number, rule_number, guard))

    outputs = [name for name, port in ports.items() if port["direction"] == "output"]
    pins = len(items)
    for name in outputs:
        compares.append(f"        if (u_{REFERENCE}_{name} !== {name}) differ({pins}, 0, \"pin {name}\", "
                        f"$sformatf(\"%h\", u_{REFERENCE}_{name}), $sformatf(\"%h\", {name}));")
    contents = []
    for macro in macros:
        old = f"u_{REFERENCE}.{macro}.memory"
        new = f"u_{CANDIDATE}.{macro}.memory"
        contents.append(f"        foreach ({old}[word]) if ({old}[word] !== {new}[word]) "
                        f"differ({pins + 1}, 0, $sformatf(\"{macro}.memory[%0d]\", word), "
                        f"$sformatf(\"%h\", {old}[word]), $sformatf(\"%h\", {new}[word]));")

    def width(name):
        return f"[{ports[name]['width'] - 1}:0] " if ports[name]["width"] > 1 else ""

    allowed = []
    for number, rule in enumerate(rules, 1):
        if rule["kind"] == "allowed":
            reason = rule["reason"].replace("%", "%%").replace('"', "'")
            allowed.append(f"        if (allowed[{number}] > 0) $display(\"LOCKSTEP ALLOWED line {rule['line']} "
                           f"{rule['text']}: %0d differences from cycle %0d. {reason}\", allowed[{number}], "
                           f"allowed_first[{number}]);")
        if rule["condition"] != "1":
            allowed.append(f"        $display(\"LOCKSTEP COMPARED line {rule['line']} {rule['text']}: %0d\", "
                           f"compared[{number}]);")
            allowed.append(f"        if (unused[{number}] > 0) $display(\"LOCKSTEP UNUSED line {rule['line']} "
                           f"{rule['text']}: %0d\", unused[{number}]);")
    text = COMPARATOR.format(
        top=top, reference=REFERENCE, candidate=CANDIDATE, printed=PRINTED, registers=len(items),
        items=len(items) + 2, rules=len(rules) + 1,
        ports=",\n".join(f"    {port['direction']} wire {width(name)}{name}" for name, port in ports.items()),
        reference_pins="\n".join(f"    wire {width(name)}u_{REFERENCE}_{name};" for name in outputs),
        reference_connections=",\n".join(f"        .{name} ({f'u_{REFERENCE}_{name}' if name in outputs else name})"
                                          for name in ports),
        candidate_connections=",\n".join(f"        .{name} ({name})" for name in ports),
        history="\n".join(conditions.declarations()), compares="\n".join(compares),
        history_updates="\n".join(conditions.updates()), contents="\n".join(contents), allowed="\n".join(allowed))
    with open(path, "w") as handle:
        handle.write(text)


def macro_models(config, macros):
    with open(config, "rb") as handle:
        models = {macro["name"]: macro.get("model", []) for macro in tomllib.load(handle).get("macro", [])}
    missing = [macro for macro in macros if not models.get(macro)]
    if missing:
        fail("no simulation model for " + ", ".join(missing))
    return [model for macro in macros for model in models[macro]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="folder or git revision of the release 1.2 RTL")
    parser.add_argument("--root", default=".", help="folder of the release 2.0 design.json and RTL")
    parser.add_argument("--rules", required=True)
    parser.add_argument("--config", default="signoff/atrato.toml", help="sign-off configuration with macro models")
    parser.add_argument("build")
    args = parser.parse_args()

    # RENAMED COPIES
    top, macros, texts = sources(args)
    os.makedirs(args.build, exist_ok=True)
    files = {copy: rename(texts[copy], copy, os.path.join(args.build, copy)) for copy in (REFERENCE, CANDIDATE)}

    # REGISTERS OF BOTH RELEASES
    found = {}
    names = {}
    ports = None
    macro_paths = []
    for copy in (REFERENCE, CANDIDATE):
        modules = elaborate(files[copy], f"{copy}_{top}", macros, args.build, copy)
        found[copy], names[copy] = registers(modules, f"{copy}_{top}", copy, os.path.join(args.build, copy))
        if copy == CANDIDATE:
            ports = {name: {"direction": port["direction"], "width": len(port["bits"])}
                     for name, port in modules[f"{copy}_{top}"]["ports"].items()}
        else:
            for path, module_name in instances(modules, f"{copy}_{top}").items():
                for cell_name, cell in modules[module_name]["cells"].items():
                    if cell["type"] in macros:
                        macro_paths.append(f"{path}.{cell_name}" if path else cell_name)
    missing = [reason for reason in (twin_missing(register, names[CANDIDATE])
                                     for register in found[REFERENCE].values()) if reason]
    if missing:
        for reason in sorted(missing):
            print(f"lockstep: {reason}")
        fail(f"{len(missing)} registers of release 1.2 have no twin in release 2.0")

    # RULES AND COMPARATOR
    rules = parse_rules(args.rules)
    items = targets(found[REFERENCE])
    assign_rules(items, rules)
    write_comparator(os.path.join(args.build, "atrato_lockstep.sv"), top, ports, items, rules, sorted(macro_paths))

    with open(os.path.join(args.build, "files.f"), "w") as handle:
        for model in macro_models(args.config, macros):
            handle.write(model + "\n")
        for copy in (REFERENCE, CANDIDATE):
            handle.write("\n".join(files[copy]) + "\n")
        handle.write(os.path.join(args.build, "atrato_lockstep.sv") + "\n")
    with open(os.path.join(args.build, "registers.tsv"), "w") as handle:
        handle.write("register\tbits\tcompared\n")
        for item in items:
            bits = item["width"] if item["shape"] != "bits" else len(item["bits"])
            rule = item["rule"]
            how = "every cycle" if rule is None else f"{rule['kind']} (rules line {rule['line']})"
            handle.write(f"{label(item)}\t{bits}\t{how}\n")
    counts = collections.Counter("every cycle" if item["rule"] is None else item["rule"]["kind"] for item in items)
    new = len(set(found[CANDIDATE]) - set(found[REFERENCE]))
    print(f"lockstep: {len(items)} registers of release 1.2 ({counts['every cycle']} every cycle, "
          f"{counts['consumed']} where consumed, {counts['allowed']} with allowed differences), "
          f"{len(macro_paths)} macros, {new} registers new in release 2.0")


if __name__ == "__main__":
    main()
