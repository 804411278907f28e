# ============================================================================
# eco_splice.py : changed nets' wiring from the scratch route into the DEF
# ============================================================================
# Usage: python3 flow/eco_splice.py EDIT_DEF SCRATCH_DEF CHANGED_NETS OUT_DEF
# The edited block's DEF keeps every other net's text exactly. The scratch
# DEF gives the changed nets and the via definitions, which are the edited
# block's and any that the router made.

import sys


def sections(path):
    """Returns the DEF's lines and, for VIAS and NETS, the first and last line index."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    found = {}
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) >= 2 and words[0] in ("VIAS", "NETS") and words[-1] == ";":
            found[words[0]] = [index, None]
        elif len(words) == 2 and words[0] == "END" and words[1] in found:
            found[words[1]][1] = index
    for name in ("VIAS", "NETS"):
        if name not in found or found[name][1] is None:
            sys.exit(f"ECO_SPLICE {path}: no complete {name} section")
    return lines, found


def entries(lines, first, last):
    """Splits a section's body into (name, text) items, one for each '- name ... ;' entry."""
    items = []
    current = None
    for line in lines[first + 1:last]:
        stripped = line.strip()
        if current is None:
            if not stripped:
                continue
            if not stripped.startswith("- "):
                sys.exit(f"ECO_SPLICE unexpected line outside an entry: {line[:80]}")
            current = [stripped.split()[1], [line]]
        else:
            current[1].append(line)
        if stripped.endswith(";"):
            items.append((current[0], current[1]))
            current = None
    if current is not None:
        sys.exit(f"ECO_SPLICE entry {current[0]} does not end")
    return items


edit_def, scratch_def, changed_file, out_def = sys.argv[1:5]
with open(changed_file) as listing:
    changed = {line.split()[0] for line in listing if line.strip() and not line.startswith("#")}

edit_lines, edit_sections = sections(edit_def)
scratch_lines, scratch_sections = sections(scratch_def)
edit_nets = entries(edit_lines, *edit_sections["NETS"])
scratch_nets = dict(entries(scratch_lines, *scratch_sections["NETS"]))
edit_vias = dict(entries(edit_lines, *edit_sections["VIAS"]))
scratch_vias = entries(scratch_lines, *scratch_sections["VIAS"])

# The router may add via definitions but must keep the old ones.
scratch_via_names = dict(scratch_vias)
for name, text in edit_vias.items():
    if scratch_via_names.get(name) != text:
        sys.exit(f"ECO_SPLICE via {name} differs in the scratch DEF")

missing = sorted(changed - set(scratch_nets))
if missing:
    sys.exit(f"ECO_SPLICE changed nets without wiring in the scratch DEF: {missing[:5]}")
unrouted = sorted(name for name in changed if "ROUTED" not in " ".join(scratch_nets[name]))
if unrouted:
    sys.exit(f"ECO_SPLICE changed nets left unrouted: {unrouted[:5]}")

net_lines = []
replaced = 0
for name, text in edit_nets:
    if name in changed:
        net_lines.extend(scratch_nets[name])
        replaced += 1
    else:
        net_lines.extend(text)
if replaced != len(changed):
    sys.exit(f"ECO_SPLICE replaced {replaced} nets, {len(changed)} listed")

vias_first, vias_last = edit_sections["VIAS"]
nets_first, nets_last = edit_sections["NETS"]
via_lines = [f"VIAS {len(scratch_vias)} ;"] + [line for _, text in scratch_vias for line in text] + ["END VIAS"]
out = (edit_lines[:vias_first] + via_lines + edit_lines[vias_last + 1:nets_first + 1]
       + net_lines + edit_lines[nets_last:])
with open(out_def, "w") as handle:
    handle.write("\n".join(out))
print(f"ECO_SPLICE {replaced} nets from the scratch route, {len(edit_nets) - replaced} kept, "
      f"{len(scratch_vias) - len(edit_vias)} new vias")
