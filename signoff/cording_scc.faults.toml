# faults planted in a copy of the project, each caught by one of the own checks
