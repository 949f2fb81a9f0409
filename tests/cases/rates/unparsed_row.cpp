// expect: unparsed text
const Stack STACKS[] = {
    {"walk_66", 66, 13, 27.00}, {"walk_71", 71, 14},
};
