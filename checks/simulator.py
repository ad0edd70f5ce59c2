# Simulator runs for the checks

import os
import shlex
import signal
import subprocess
import time


class SimulationError(Exception):
    pass


def run(template, top, file_list, log_path, timeout, say):
    # Fill the command in, run it in the log's folder and end it at the time-out
    command = [word.format(top=top, files=file_list) for word in shlex.split(template)]
    say(f'simulating: {" ".join(command)}')
    started = time.monotonic()
    with open(log_path, 'w') as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                                       cwd=os.path.dirname(log_path), start_new_session=True)
        except OSError as error:
            raise SimulationError(f'cannot start the simulator: {error}')
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise SimulationError(f'the simulation did not end within {timeout} s (log {log_path})')
    elapsed = time.monotonic() - started
    say(f'simulation took {elapsed:.0f} s, exit status {status}')
    if status != 0:
        with open(log_path) as log:
            for line in log.read().splitlines()[-10:]:
                print(f'    {line}')
        raise SimulationError(f'the simulator exited with status {status} (log {log_path})')
    return elapsed
