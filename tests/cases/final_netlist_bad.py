# Bad netlists for tb/final: python3 tests/cases/final_netlist_bad.py NETLIST OUT INSTANCE PIN VALUE ties one pin of one instance to a constant
import re
import sys

source, target, instance_name, pin, value = sys.argv[1:6]
text = open(source).read()

# Netlist names are escaped where they hold dots or brackets
escaped = "\\" + instance_name if re.search(r"[.\[\]$]", instance_name) else instance_name
instance = re.search(re.escape(escaped) + r"\s+\((.*?)\);", text, re.S)
if not instance:
    sys.exit(f"{source}: no instance {instance_name}")
pins, count = re.subn(r"\." + re.escape(pin) + r"\([^)]*\)", f".{pin}(1'b{value})", instance.group(1))
if count != 1:
    sys.exit(f"{source}: {instance_name} has {count} pins named {pin}")

open(target, "w").write(text[:instance.start(1)] + pins + text[instance.end(1):])
print(f"wrote {target}: {instance_name}/{pin} tied to {value}")
