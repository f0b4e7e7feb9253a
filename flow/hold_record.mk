# Hold-fix record of both levels, per corner
