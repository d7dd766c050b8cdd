#!/bin/sh
# ============================================================================
# equiv.sh : eqcheck of the final netlist against the RTL, scan off
# ============================================================================
# The scan outputs are taken off the reference and off a copy of the
# netlist, since the RTL ties them low and the layout drives them from the
# chains. eqcheck refuses a path through a symbolic link and inputs in its
# working folder, so it runs in the real folder with the inputs in in/.
set -e
work=$1
netlist=$2
stages=$3
shift 3

# SLVT too, since the layout builds the clock trees from SLVT cells,
# where synthesis took none
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=""
for vt in L R SL; do
  for group in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
               OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
               SEQ_${vt}VT_SS_nldm_220123.lib; do
    libraries="$libraries $lib_dir/asap7sc7p5t_$group"
  done
done
libraries="$libraries $lib_dir/fakeram7_256x32.lib $lib_dir/fakeram7_128x64.lib"

# ---------------------------------------------------------------- inputs

rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
lib_options=""
for library in $libraries; do
  lib_options="$lib_options --lib $library"
done
gatesyn ref --top marjoram_ipf $lib_options --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@"

# Netlist copy: scan_out leaves the port list and stays as a wire
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
header_end = text.index(");", text.index("module marjoram_ipf"))
header = re.sub(r"\s*scan_out\s*,|,\s*scan_out\b", "", text[:header_end])
body = re.sub(r"^(\s*)output(\s*\[15:0\]\s*scan_out\s*;)", r"\1wire\2", text[header_end:], count=1, flags=re.M)
open(sys.argv[2], "w").write(header + body)
PY

# ---------------------------------------------------------------- register names

# The reference names its word registers _N_, so eqcheck can pair them with
# the netlist's flops only by behaviour, which did not end within 20 minutes.
# Each word register is split into one-bit flops named as the netlist's flop
# of the same RTL bit. The kit's flops store the complement of D (liberty
# state IQN, read at QN), so a flop whose partner drives QN stores ~D here
# too. Bits that synthesis dropped as unread keep their RTL name and stay
# without a partner, which the free registers of mode replace allow.
mv "$work/in/ref.v" "$work/in/words.v"
python3 - "$work/in/words.v" "$work/in/net.v" "$work/in/ref.v" "$work/in/pairs.txt" <<'PY'
import re, sys
words_path, netlist_path, reference_path, pairs_path = sys.argv[1:5]
text = open(words_path).read()

# Netlist flops by RTL bit
flops = {}
instance = re.compile(r"^\s*(\w*(?:DFF|SDF)\w*)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
for m in instance.finditer(open(netlist_path).read()):
    name, pins = m.group(2).lstrip("\\"), m.group(3)
    bit = re.sub(r"\$_\w+_$", "", name)
    flops[bit] = (name, re.search(r"\.QN\s*\(", pins) is not None)

# Declared ranges of the reference's wires
ranges = {}
declaration = re.compile(r"^\s*(?:wire|input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
for m in declaration.finditer(text):
    ranges[m.group(3).lstrip("\\")] = (int(m.group(1)), int(m.group(2))) if m.group(1) else None

def reference(name, index=None):
    base = name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "
    return base if index is None else f"{base}[{index}]"

def split_top(inner):
    parts, depth, current = [], 0, ""
    for character in inner:
        depth += {"{": 1, "}": -1}.get(character, 0)
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    return [part.strip() for part in parts + [current]]

def constant_bits(width, base, digits):
    digits = digits.replace("_", "")
    if base == "b":
        value = digits
    elif base == "h":
        value = "".join(c * 4 if c in "xXzZ" else format(int(c, 16), "04b") for c in digits)
    else:
        value = format(int(digits), "b")
    value = value.rjust(width, value[0] if value[0] in "xXzZ" else "0")[-width:]
    return [(None, f"1'b{c}") for c in reversed(value)]

# Bits of a net expression, lowest first, as (RTL name, Verilog reference)
def bits(expression):
    expression = expression.strip()
    m = re.fullmatch(r"\{\s*(\d+)\s*(\{.*\})\s*\}", expression, re.S)
    if m:
        return bits(m.group(2)) * int(m.group(1))
    if expression.startswith("{"):
        return [bit for part in reversed(split_top(expression[1:-1])) for bit in bits(part)]
    m = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)", expression)
    if m:
        return constant_bits(int(m.group(1)), m.group(2), m.group(3))
    m = re.fullmatch(r"(?:\\(\S+)|(\w+))\s*(?:\[(\d+)(?::(\d+))?\])?", expression)
    name = m.group(1) or m.group(2)
    declared = ranges[name]
    if declared is None:
        return [(name, reference(name))]
    if m.group(3) is not None:
        high = int(m.group(3))
        low = int(m.group(4)) if m.group(4) is not None else high
    else:
        high, low = declared
    step = 1 if high >= low else -1
    return [(f"{name}[{i}]", reference(name, i)) for i in range(low, high + step, step)]

register = re.compile(r"\\\$dff\s+#\((?P<parameters>(?:[^()]|\([^()]*\))*)\)\s*(?P<name>\S+)\s*\(\s*"
                      r"\.CLK\((?P<clock>[^()]*)\),\s*\.D\((?P<d>[^()]*)\),\s*\.Q\((?P<q>[^()]*)\)\s*\);", re.S)
paired, unpaired, rising = [], [], "CLK_POLARITY(1'h1)"

def split(m):
    if rising not in m.group("parameters").replace(" ", ""):
        return m.group(0)
    q_bits, d_bits = bits(m.group("q")), bits(m.group("d"))
    assert len(q_bits) == len(d_bits), m.group("name")
    lines = []
    for (rtl_name, q), (_, d) in zip(q_bits, d_bits):
        if rtl_name not in flops:
            unpaired.append(rtl_name)
            lines.append(f"\\$_DFF_P_ \\{rtl_name}$_DFF_P_  (.C({m.group('clock')}), .D({d}), .Q({q}));")
            continue
        name, inverted = flops.pop(rtl_name)
        paired.append(name)
        if inverted:
            lines.append(f"wire \\{name}.d_n ;\n  wire \\{name}.q_n ;\n"
                         f"  \\$_NOT_ \\{name}.d_inv  (.A({d}), .Y(\\{name}.d_n ));\n"
                         f"  \\$_DFF_P_ \\{name}  (.C({m.group('clock')}), .D(\\{name}.d_n ), .Q(\\{name}.q_n ));\n"
                         f"  \\$_NOT_ \\{name}.q_inv  (.A(\\{name}.q_n ), .Y({q}));")
        else:
            lines.append(f"\\$_DFF_P_ \\{name}  (.C({m.group('clock')}), .D({d}), .Q({q}));")
    return "\n  ".join(lines)

text = register.sub(split, text)
open(reference_path, "w").write(text)

with open(pairs_path, "w") as pairs:
    for name in unpaired:
        pairs.write(f"reference only  {name}\n")
    for name, _ in sorted(flops.values()):
        pairs.write(f"netlist only    {name}\n")
print(f"equiv.sh: {len(paired)} register bits named as the netlist's flops, "
      f"{len(unpaired)} of the reference only, {len(flops)} of the netlist only ({pairs_path})")
PY
cp -r "$stages" "$work/in/stages"

quoted=$(for library in $libraries; do printf "'%s', " "$library"; done | sed 's/, $//')
# EQUIV_JOB may name another job, such as the register-by-register one
job_template=${EQUIV_JOB:-$(dirname "$0")/equiv.yaml}
sed "s|@LIBERTY@|$quoted|" "$job_template" > "$work/job.yaml"

# ---------------------------------------------------------------- proof

cd "$work"
eqcheck --config job.yaml
