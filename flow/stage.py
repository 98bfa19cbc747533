# =============================================================================
# stage.py : run a flow stage unless its inputs' content is unchanged
# =============================================================================
import hashlib
import os
import subprocess
import sys
import time


def main(argv):
    split = argv.index("--")
    options, command = argv[:split], argv[split + 1:]
    name, output = options[0], options[1]
    inputs, settings = [], []
    target = None
    for word in options[2:]:
        if word in ("--in", "--env"):
            target = inputs if word == "--in" else settings
        else:
            target.append(word)

    key = hashlib.sha256()
    for path in sorted(set(inputs)):
        key.update(path.encode())
        with open(path, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                key.update(chunk)
    for variable in sorted(set(settings)):
        key.update(f"{variable}={os.environ.get(variable, '')}".encode())
    key.update("\0".join(command).encode())
    digest = key.hexdigest()

    # A matching key leaves the output as it is and only touches it, so that
    # make moves on by date while the work follows content.
    stamp = output + ".key"
    if os.path.exists(output) and os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == digest:
                os.utime(output)
                print(f"STAGE {name}: inputs unchanged, kept {output}")
                return 0

    log_dir = os.path.join(os.path.dirname(output) or ".", "logs")
    os.makedirs(log_dir, exist_ok=True)
    log_path = os.path.join(log_dir, name + ".log")
    if os.path.exists(stamp):
        os.remove(stamp)

    start = time.time()
    with open(log_path, "w", buffering=1) as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith(("FLOORPLAN", "SCAN", "REPAIR", "CHECK", "DRC markers", "ERROR", "[ERROR",
                                "SPARES PASS", "SPARES FAIL", "SPARES reach", "ECO overflow")):
                sys.stdout.write(f"  {line}")
        status = process.wait()
    minutes = (time.time() - start) / 60

    if status != 0 or not os.path.exists(output):
        print(f"STAGE {name}: FAILED after {minutes:.1f} min, see {log_path}")
        return status or 1
    with open(stamp, "w") as handle:
        handle.write(digest + "\n")
    print(f"STAGE {name}: done in {minutes:.1f} min")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
