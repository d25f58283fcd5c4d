# ----------------------------------------------------------------------------
# proof_settings.py
# Settings files of the mutant and pair proofs
# ----------------------------------------------------------------------------

import sys


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


# One keyword and one value a line; '#' starts a comment. Returns the values
# of each keyword in file order.
def read_keyed(path, keys):
    settings = {key: [] for key in keys}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 2 or words[0] not in settings:
                fail(f"{path}:{number}: expected one of {', '.join(keys)} and one value")
            settings[words[0]].append(words[1])
    return settings
