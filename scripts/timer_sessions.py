"""Timer sessions in OpenSTA, a few at a time."""

import csv
import os
import subprocess
import time
from pathlib import Path


class SessionError(Exception):
    pass


def run(jobs, script, limit, timeout, label):
    """Run each job {name, environment, log, output} on the script and return its CSV rows by name."""
    waiting = list(jobs)
    running = []
    rows = {}
    failures = []
    while waiting or running:
        while waiting and len(running) < limit:
            job = waiting.pop(0)
            Path(job["output"]).unlink(missing_ok=True)
            log = open(job["log"], "w")
            process = subprocess.Popen(["sta", "-no_init", "-exit", str(script)],
                                       env=dict(os.environ, OUTPUT=str(job["output"]), **job["environment"]),
                                       stdout=log, stderr=subprocess.STDOUT)
            running.append((job, process, log, time.monotonic()))
            print(f"{label}: {job['name']} started, log in {job['log']}", flush=True)
        time.sleep(1)
        for entry in list(running):
            job, process, log, start = entry
            code = process.poll()
            if code is None and time.monotonic() - start > timeout:
                process.kill()
                process.wait()
                code = f"a time-out after {timeout} s"
            if code is None:
                continue
            running.remove(entry)
            log.close()
            if code != 0 or not Path(job["output"]).exists():
                tail = " | ".join(Path(job["log"]).read_text().splitlines()[-2:])
                failures.append(f"{job['name']} ended with {code}: {tail}")
                continue
            with open(job["output"]) as file:
                rows[job["name"]] = list(csv.DictReader(file))
            print(f"{label}: {job['name']} done, {len(rows[job['name']])} rows", flush=True)
    if failures:
        raise SessionError("; ".join(failures))
    return rows
