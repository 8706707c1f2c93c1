import sys

source, output, module, line, replacement = sys.argv[1:6]

with open(source) as handle:
    text = handle.read().split("\n")

# The line must match exactly, indentation included, because a statement can
# appear more than once at different depths.
declarations = [i for i, row in enumerate(text) if row.startswith(f"module {module} ")]
targets = [i for i, row in enumerate(text) if row.rstrip() == line.rstrip()]
if len(declarations) != 1 or len(targets) != 1:
    sys.exit(f"{source}: expected one declaration of {module} and one line to mutate, "
             f"found {len(declarations)} and {len(targets)}")

declaration = declarations[0]
text[declaration] = text[declaration].replace(f"module {module} ", f"module {module}_mutant ", 1)
target = targets[0]
indent = text[target][:len(text[target]) - len(text[target].lstrip())]
text[target] = indent + replacement.strip()

with open(output, "w") as handle:
    handle.write("\n".join(text))
print(f"{output}: line {target + 1} of {source}: {replacement.strip()}")
